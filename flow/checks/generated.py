# Generated documents

import os


def table(lines, header, rows, widths=None, title=None):
    lines.append(".. list-table::" + (f" {title}" if title else ""))
    lines.append("   :header-rows: 1")
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(("   * - " if index == 0 else "     - ") + str(cell))
    lines.append("")


# Write a document, or report why it can't be written
def publish(label, write, args, errors, root):
    try:
        text = write(args)
    except errors as error:
        print(f"{label}: FAIL {error}")
        return 1
    with open(args.output, "w") as output:
        output.write(text)
    print(f"{label}: wrote {os.path.relpath(args.output, root)}")
    return 0
