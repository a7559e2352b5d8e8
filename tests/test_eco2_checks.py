from test_eco_checks import PATCHED, TAPEOUT, changes_file, check_wiring, edited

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
