import json
import os
import subprocess
import sys

import pytest

HERE = os.path.dirname(os.path.abspath(__file__))
CASE = os.path.join(HERE, "cases", "floorplan_bad")


def test_bad_floorplan_fails():
    result = subprocess.run(
        [sys.executable, os.path.join(HERE, "check_floorplan.py"),
         "--def", os.path.join(CASE, "placed.def"), "--plan", os.path.join(CASE, "plan.json"),
         "--netlist", os.path.join(CASE, "netlist.v"), "--slices", os.path.join(CASE, "slices.json")],
        capture_output=True, text=True)
    assert result.returncode == 1
    for fault in ("is not 4:1", "not 54%", "SRAM C1 has orientation FN", "pin in_valid is on the south edge",
                  "chain 0 does not end at scan_out[0]", "sliced registers are not fixed"):
        assert fault in result.stdout, fault


# PLANNED UTILISATION
# The bad case's DEF with its core resized so that its SRAMs and two flops fill it to 54% or 65%, judged against a
# plan that holds either figure: each layout passes its own plan's utilisation and fails the other's.
def utilisation_case(tmp_path, sites, target):
    with open(os.path.join(CASE, "placed.def")) as stream:
        text = stream.read()
    text = text.replace("ROW ROW_1 asap7sc7p5t 4320 68040 FS", "ROW ROW_1 asap7sc7p5t 4320 50760 FS")
    text = text.replace("DO 4300 BY 1", "DO %d BY 1" % sites)
    (tmp_path / "placed.def").write_text(text)
    with open(os.path.join(CASE, "plan.json")) as stream:
        plan = json.load(stream)
    plan["core"] = [4.32, 1.08, round(4.32 + sites * 0.054, 3), 51.03]
    plan["target_utilisation"] = target
    (tmp_path / "plan.json").write_text(json.dumps(plan))
    result = subprocess.run(
        [sys.executable, os.path.join(HERE, "check_floorplan.py"), "--def", str(tmp_path / "placed.def"),
         "--plan", str(tmp_path / "plan.json"), "--netlist", os.path.join(CASE, "netlist.v")],
        capture_output=True, text=True)
    return result.stdout


@pytest.mark.parametrize("sites,own,other", [(3857, "54", "65"), (3205, "65", "54")])
def test_utilisation_against_the_plan(tmp_path, sites, own, other):
    passed = utilisation_case(tmp_path, sites, int(own) / 100)
    assert "utilisation: %s.0%% planned" % own in passed, passed
    assert "FAIL utilisation" not in passed, passed
    failed = utilisation_case(tmp_path, sites, int(other) / 100)
    assert "FAIL utilisation of the synthesized cells after scan and the SRAMs is %s.0%%, not %s%%" % (own, other) in failed, failed


def test_plan_without_utilisation_fails(tmp_path):
    output = utilisation_case(tmp_path, 3857, None)
    assert "FAIL utilisation cannot be judged: the plan holds no planned utilisation" in output, output
