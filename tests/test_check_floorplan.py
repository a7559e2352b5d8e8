import os
import subprocess
import sys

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
