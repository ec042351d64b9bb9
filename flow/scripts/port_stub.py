# Port stubs of partitions

import os
import re
import sys


# Copy a module's header up to the end of its port list, and close it
def stub(source):
    lines = open(source).read().splitlines()
    start = next(index for index, line in enumerate(lines) if re.match(r"\s*module\s", line))
    end = next(index for index in range(start, len(lines)) if re.match(r"\);", lines[index]))
    name = lines[start].split()[1]
    text = [f"// Ports of {name}, written by flow/scripts/port_stub.py from {source}"]
    text += lines[start:end + 1]
    text.append("endmodule")
    return name, "\n".join(text) + "\n"


def main():
    output = sys.argv[1]
    text = ""
    for source in sys.argv[2:]:
        name, module = stub(source)
        text += module
        print(f"Stub of {name} from {source}")

    # Rewrite only a changed file, so that make keeps the synthesis
    if os.path.exists(output) and open(output).read() == text:
        print(f"{output} unchanged")
        return
    with open(output, "w") as file:
        file.write(text)


if __name__ == "__main__":
    main()
