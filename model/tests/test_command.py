# Command line

import json

from lbs_model.__main__ import main


def test_run_stimulus_file(tmp_path):
    stimulus = {
        "cycles": 300,
        "ingress": [
            [{"config": {"opcode": 1, "tag": 9, "address": 1}}, {"time": 4, "data": "0x1234", "side": "0x3"}],
            [{"last": 0, "data": 5, "side": 2}, {"data": "0x77", "side": "0x2", "gap": 3}],
            [],
            [{"time": 10, "data": 1 << 300, "side": 0}],
        ],
        "egress_ready": ["1", "1", "10", "110"],
    }
    path = tmp_path / "stimulus.json"
    path.write_text(json.dumps(stimulus))
    out = tmp_path / "expected.json"
    assert main(["run", str(path), "--out", str(out)]) == 0
    result = json.loads(out.read_text())

    assert [(r["tag"], r["value"], r["status"]) for r in result["responses"]] == [(9, 16, 0)]
    assert [(cell["data"], cell["side"], cell["err"]) for cell in result["egress"][3]] == [("0x1234", "0x3", 0)]
    assert [cell["data"] for cell in result["egress"][2]] == ["0x77"]
    assert [cell["data"] for cell in result["egress"][0]][1:] == [hex(1 << 300)]
    assert result["registers"][hex(0x21)] == 1
