import os

from test_eco_checks import CASE, CHANGES, PATCHED, TAPEOUT, changes_file, check_wiring, edited, run

# The functional change lists the nets that it removed, the clock nets that it routed, and the cells and fill that
# it added or removed. Anything else that differs still fails.
REMOVED_NET = ("NETS 8 ;", "NETS 7 ;"), (
    "    - _20_ ( _10_ Y ) ( _11_ A ) + USE SIGNAL\n      + ROUTED M2 ( 1809 1197 ) RECT ( -9 -9 9 9 ) \n"
    "      NEW M2 ( 1809 1197 ) ( 2187 * )\n      NEW M1 ( 1809 1197 ) VIA12\n      NEW M1 ( 2187 1197 ) VIA12 ;\n", "")
MOVED_CLOCK = ("NEW M4 ( 2295 1548 ) ( 4308 * )", "NEW M4 ( 2295 1584 ) ( 4308 * )")
NEW_CELL = (("COMPONENTS 11 ;", "COMPONENTS 12 ;"),
            ("    - FILLER_0_1 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 4374 1080 ) N ;\n",
             "    - eco2_cell_0 INVx1_ASAP7_75t_L + PLACED ( 4374 1080 ) N ;\n"
             "    - eco2_fill_0 FILLERxp5_ASAP7_75t_L + SOURCE DIST + PLACED ( 4536 1080 ) N ;\n"))


def test_listed_removed_net_passes(tmp_path):
    patched = edited(tmp_path, PATCHED, "removed.def", *REMOVED_NET)
    changes = changes_file(tmp_path, removed_nets=["_20_"])
    status, output = check_wiring(TAPEOUT, patched, changes)
    assert status == 0, output
    assert "removed             1 (1 listed)" in output


def test_unlisted_removed_net_fails(tmp_path):
    patched = edited(tmp_path, PATCHED, "removed.def", *REMOVED_NET)
    changes = changes_file(tmp_path, removed_nets=["_22_"])
    status, output = check_wiring(TAPEOUT, patched, changes)
    assert status == 1
    assert "FAIL net _20_ is removed" in output
    assert "NOTE _22_ is listed in removed_nets and is still there" in output


def test_listed_clock_net_passes(tmp_path):
    patched = edited(tmp_path, PATCHED, "clock.def", MOVED_CLOCK)
    changes = changes_file(tmp_path, changed_nets=["_21_", "spare_logic_0_low_0", "clk"], clock_nets=["clk"])
    status, output = check_wiring(TAPEOUT, patched, changes)
    assert status == 0, output


def test_clock_net_listed_only_as_changed_fails(tmp_path):
    patched = edited(tmp_path, PATCHED, "clock.def", MOVED_CLOCK)
    changes = changes_file(tmp_path, changed_nets=["_21_", "spare_logic_0_low_0", "clk"], clock_nets=[])
    status, output = check_wiring(TAPEOUT, patched, changes)
    assert status == 1
    assert "FAIL clock net clk changed" in output


def test_listed_cells_and_fill_pass(tmp_path):
    patched = edited(tmp_path, PATCHED, "cells.def", *NEW_CELL)
    changes = changes_file(tmp_path, cells_added={"eco2_cell_0": "INVx1_ASAP7_75t_L"}, fill_added=["eco2_fill_0"],
                           fill_removed=["FILLER_0_1"])
    status, output = check_wiring(TAPEOUT, patched, changes)
    assert status == 0, output


def test_unlisted_cell_fails(tmp_path):
    patched = edited(tmp_path, PATCHED, "cells.def", *NEW_CELL)
    changes = changes_file(tmp_path, cells_added={"eco2_cell_0": "INVx1_ASAP7_75t_L"}, fill_removed=["FILLER_0_1"])
    status, output = check_wiring(TAPEOUT, patched, changes)
    assert status == 1
    assert "FAIL COMPONENTS differ in 1 entries: eco2_fill_0 only after" in output


def test_listed_cell_that_moved_fails(tmp_path):
    patched = edited(tmp_path, PATCHED, "moved_cell.def", ("_12_ NAND2xp5_ASAP7_75t_L + PLACED ( 2700 1080 ) N",
                                                           "_12_ NAND2xp5_ASAP7_75t_L + PLACED ( 2754 1080 ) N"))
    changes = changes_file(tmp_path, cells_added={"_12_": "NAND2xp5_ASAP7_75t_L"}, cells_removed={"_12_": "x"})
    status, output = check_wiring(TAPEOUT, patched, changes)
    assert status == 1
    assert "FAIL COMPONENTS differ in 1 entries: _12_ is NAND2xp5_ASAP7_75t_L PLACED ( 2754 1080 ) N" in output


# REPAIR AFTER THE EDIT
# The edit's DEF names the nets whose pins the routed repair changed. A net with the same pins and other wiring is
# still routed again, and its count keeps a row in the list of open items until the check passes.
REPAIRED_NET = ("    - _22_ ( _12_ B ) ( _13_ QN ) + USE SIGNAL", "    - _22_ ( _12_ B ) ( _13_ QN ) ( _10_ A ) + USE SIGNAL")


def test_repaired_net_passes_with_the_edit_def(tmp_path):
    repaired = edited(tmp_path, PATCHED, "repaired.def", REPAIRED_NET)
    status, output = check_wiring(TAPEOUT, repaired)
    assert status == 1
    assert "FAIL net _22_ changed and is not listed in changed_nets" in output
    status, output = check_wiring(TAPEOUT, repaired, CHANGES, "--repaired", PATCHED)
    assert status == 0, output
    assert "repair after the edit (%s): 1 changed, 0 new" % PATCHED in output


def test_net_routed_again_keeps_its_open_row(tmp_path):
    moved = tmp_path / "moved.def"
    status, output = run(os.path.join(CASE, "move_one_net.py"), PATCHED, moved, "--changes", CHANGES)
    assert status == 0, output
    pending = tmp_path / "pending"
    pending.write_text("other_row  stays as it is\n")
    arguments = ("--repaired", PATCHED, "--pending", pending, "--key", "eco2_wiring_case", "--reason", "a cause given")
    status, output = check_wiring(TAPEOUT, moved, CHANGES, *arguments)
    assert status == 1
    assert "FAIL net _20_ changed and is not listed in changed_nets: routed again with the same pins" in output
    assert "routed again        1 with the same pins, 0 of them clock nets" in output
    assert pending.read_text() == ("other_row  stays as it is\neco2_wiring_case         1 faults, 1 of them nets "
                                   "routed again with the same pins (0 clock nets), a cause given\n")
    status, output = check_wiring(TAPEOUT, PATCHED, CHANGES, *arguments)
    assert status == 0, output
    assert pending.read_text() == "other_row  stays as it is\n"


def test_unreadable_edit_def_fails(tmp_path):
    pending = tmp_path / "pending"
    status, output = check_wiring(TAPEOUT, PATCHED, CHANGES, "--repaired", tmp_path / "missing.def",
                                  "--pending", pending, "--key", "eco2_wiring_case")
    assert status == 1
    assert "check_eco_wiring: FAIL could not run: FileNotFoundError" in output
    assert pending.read_text().startswith("eco2_wiring_case         the check could not run")
