import json
import os
import subprocess

import pytest

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
RELEASED = [
    "hoodoo_rmd", "hoodoo_rmd_1200", "hoodoo_rmd_eco1", "hoodoo_rmd_1200_eco1", "hoodoo_rmd_x2", "hoodoo_rmd_compact",
    "hoodoo_rmd_eco2", "hoodoo_rmd_1200_eco2",
]
CHANGED_DEF = os.path.join(ROOT, "tests", "cases", "slvt_over", "final.def")


def test_every_released_layout_has_its_hash():
    with open(os.path.join(ROOT, "flow", "released.json")) as stream:
        hashes = json.load(stream)
    assert sorted(hashes) == sorted(RELEASED)
    assert [hashes[grade][:8] for grade in RELEASED] == [
        "1bf338f2", "8ae8c88e", "9139c4ef", "33adb182", "bbe4f84a", "eb2e4676", "c4c685c7", "1dfdc8c4"]


# A DEF that is not the released one fails make's comparison for every released layout.
@pytest.mark.parametrize("grade", RELEASED)
def test_changed_def_fails(grade):
    result = subprocess.run(["make", "-s", "--no-print-directory", "released-def", "GRADE=" + grade,
                             "RELEASED_DEF=" + CHANGED_DEF], cwd=ROOT, capture_output=True, text=True)
    assert result.returncode != 0
    assert "check_def_hash: FAIL" in result.stdout and "not the recorded" in result.stdout, result.stdout


# A configuration with no recorded MD5, as each new one is until its release
def test_unreleased_configuration_passes():
    result = subprocess.run(["make", "-s", "--no-print-directory", "released-def", "GRADE=hoodoo_rmd", "RELEASED_MD5=",
                             "RELEASED_DEF=" + CHANGED_DEF], cwd=ROOT, capture_output=True, text=True)
    assert result.returncode == 0 and "is not a released layout" in result.stdout, result.stdout
