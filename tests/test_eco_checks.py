import json
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
CASE = os.path.join(HERE, "cases", "eco_wiring")
TAPEOUT = os.path.join(CASE, "tapeout.def")
PATCHED = os.path.join(CASE, "patched.def")
CHANGES = os.path.join(CASE, "changes.json")
SPARES = os.path.join(CASE, "spares.json")
TAPEOUT_MD5 = "9db6647c22f7e4c5771a94354d5b4538"


def run(script, *arguments):
    result = subprocess.run([sys.executable, script] + [str(a) for a in arguments], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def check_wiring(before, after, changes=CHANGES, *arguments):
    return run(os.path.join(HERE, "check_eco_wiring.py"), "--before", before, "--after", after, "--changes", changes,
               *arguments)


def spare_report(def_path, *arguments):
    return run(os.path.join(ROOT, "flow", "spare_report.py"), "--def", def_path, "--plan", SPARES, *arguments)


def edited(tmp_path, source, name, *replacements):
    with open(source) as stream:
        text = stream.read()
    for old, new in replacements:
        assert text.count(old) == 1, old
        text = text.replace(old, new)
    path = tmp_path / name
    path.write_text(text)
    return path


def changes_file(tmp_path, **fields):
    with open(CHANGES) as stream:
        changes = json.load(stream)
    changes.update(fields)
    path = tmp_path / "changes.json"
    path.write_text(json.dumps(changes))
    return path


# WIRING
def test_listed_change_passes():
    status, output = check_wiring(TAPEOUT, PATCHED)
    assert status == 0, output
    assert "unchanged           5" in output
    assert "changed             2 (2 listed)" in output
    assert "new                 1 (1 listed)" in output
    assert "_21_                                     changed      2      2      0.432      1.926" in output
    assert "eco1_fix                                 new          -      2          -      1.368" in output
    assert "check_eco_wiring: PASS 2 changed and 1 new nets, all listed" in output


def test_same_def_passes_with_no_change(tmp_path):
    empty = changes_file(tmp_path, changed_nets=[], new_nets=[], used_spares=[])
    status, output = check_wiring(TAPEOUT, TAPEOUT, empty)
    assert status == 0, output
    assert "changed             0 (0 listed)" in output


def test_statement_order_is_no_change(tmp_path):
    reordered = edited(tmp_path, TAPEOUT, "reordered.def", (
        "      + ROUTED M2 ( 2295 1269 ) ( 2727 * )\n      NEW M1 ( 2295 1269 ) VIA12\n",
        "      + ROUTED M1 ( 2295 1269 ) VIA12\n      NEW M2 ( 2727 1269 ) ( 2295 * )\n"))
    empty = changes_file(tmp_path, changed_nets=[], new_nets=[])
    status, output = check_wiring(TAPEOUT, reordered, empty)
    assert status == 0, output
    assert "changed             0 (0 listed)" in output


def test_unlisted_changed_net_fails(tmp_path):
    changes = changes_file(tmp_path, changed_nets=["spare_logic_0_low_0"])
    status, output = check_wiring(TAPEOUT, PATCHED, changes)
    assert status == 1
    assert "FAIL net _21_ changed and is not listed in changed_nets" in output


def test_listed_net_that_did_not_change_passes(tmp_path):
    changes = changes_file(tmp_path, changed_nets=["_21_", "spare_logic_0_low_0", "_22_"])
    status, output = check_wiring(TAPEOUT, PATCHED, changes)
    assert status == 0, output
    assert "NOTE _22_ is listed in changed_nets and did not change" in output


def test_unlisted_new_net_fails(tmp_path):
    changes = changes_file(tmp_path, new_nets=[])
    status, output = check_wiring(TAPEOUT, PATCHED, changes)
    assert status == 1
    assert "FAIL net eco1_fix is new and is not listed in new_nets" in output


def test_moved_net_fails(tmp_path):
    moved = tmp_path / "moved.def"
    script = os.path.join(CASE, "move_one_net.py")
    status, output = run(script, PATCHED, moved, "--changes", CHANGES)
    assert status == 0, output
    assert "moved the 4 wiring points of net _20_ by 36 in y" in output
    status, output = check_wiring(TAPEOUT, moved)
    assert status == 1
    assert "FAIL net _20_ changed and is not listed in changed_nets" in output

    status, output = run(script, PATCHED, moved, "--net", "in_a")
    assert status == 0, output
    assert "moved the 10 wiring points of net in_a by 48 in y" in output
    status, output = check_wiring(TAPEOUT, moved)
    assert status == 1
    assert "FAIL net in_a changed and is not listed in changed_nets" in output


def test_changed_clock_net_fails(tmp_path):
    patched = edited(tmp_path, PATCHED, "clock.def", ("NEW M4 ( 2295 1548 ) ( 4308 * )", "NEW M4 ( 2295 1584 ) ( 4308 * )"))
    changes = changes_file(tmp_path, changed_nets=["_21_", "spare_logic_0_low_0", "clk"])
    status, output = check_wiring(TAPEOUT, patched, changes)
    assert status == 1
    assert "FAIL clock net clk changed" in output


def test_net_to_a_clock_pin_is_a_clock_net(tmp_path):
    use = ("( spare_logic_0_flop_0 CLK ) + USE CLOCK + NONDEFAULTRULE CTS_NDR_0",
           "( spare_logic_0_flop_0 CLK ) + NONDEFAULTRULE CTS_NDR_0")
    port = ("- clk ( PIN clk ) ( _13_ CLK )", "- clk ( _13_ CLK )")
    before = edited(tmp_path, TAPEOUT, "before.def", use, port)
    after = edited(tmp_path, PATCHED, "after.def", use, port,
                   ("NEW M4 ( 2295 1548 ) ( 4308 * )", "NEW M4 ( 2295 1584 ) ( 4308 * )"))
    changes = changes_file(tmp_path, changed_nets=["_21_", "spare_logic_0_low_0", "clk"])
    status, output = check_wiring(before, after, changes)
    assert status == 1
    assert "FAIL clock net clk changed" in output


def test_moved_component_fails(tmp_path):
    patched = edited(tmp_path, PATCHED, "moved_cell.def", ("_12_ NAND2xp5_ASAP7_75t_L + PLACED ( 2700 1080 ) N",
                                                           "_12_ NAND2xp5_ASAP7_75t_L + PLACED ( 2754 1080 ) N"))
    status, output = check_wiring(TAPEOUT, patched)
    assert status == 1
    assert ("FAIL COMPONENTS differ in 1 entries: _12_ is NAND2xp5_ASAP7_75t_L PLACED ( 2754 1080 ) N, "
            "was NAND2xp5_ASAP7_75t_L PLACED ( 2700 1080 ) N") in output


def test_removed_net_fails(tmp_path):
    patched = edited(tmp_path, PATCHED, "removed.def", ("NETS 8 ;", "NETS 7 ;"), (
        "    - _20_ ( _10_ Y ) ( _11_ A ) + USE SIGNAL\n      + ROUTED M2 ( 1809 1197 ) RECT ( -9 -9 9 9 ) \n"
        "      NEW M2 ( 1809 1197 ) ( 2187 * )\n      NEW M1 ( 1809 1197 ) VIA12\n      NEW M1 ( 2187 1197 ) VIA12 ;\n", ""))
    status, output = check_wiring(TAPEOUT, patched)
    assert status == 1
    assert "FAIL net _20_ is removed" in output


def test_changed_special_net_fails(tmp_path):
    patched = edited(tmp_path, PATCHED, "stripe.def", ("NEW M5 120 + SHAPE STRIPE ( 6720 1080 ) ( 6720 3240 )",
                                                       "NEW M5 120 + SHAPE STRIPE ( 6768 1080 ) ( 6768 3240 )"))
    status, output = check_wiring(TAPEOUT, patched)
    assert status == 1
    assert "FAIL SPECIALNETS differ in 1 entries: VSS differs in 2 wiring statements" in output


def test_changed_pin_fails(tmp_path):
    patched = edited(tmp_path, PATCHED, "pin.def", ("+ FIXED ( 6012 42 ) N ;", "+ FIXED ( 6060 42 ) N ;"))
    status, output = check_wiring(TAPEOUT, patched)
    assert status == 1
    assert "FAIL PINS differ in 1 entries: out_y differs" in output


def test_unparsed_line_fails(tmp_path):
    patched = edited(tmp_path, PATCHED, "unparsed.def", ("      NEW M2 ( 3969 1089 ) ( 3987 * )\n",
                                                         "      NEW M2 ( 3969 1089 ) ( 3987 * ) + SHIELD VSS\n"))
    status, output = check_wiring(TAPEOUT, patched)
    assert status == 1
    assert "FAIL could not parse: %s line 100: unparsed NETS entry _21_: unknown net keyword 'SHIELD'" % patched in output


def test_missing_section_fails(tmp_path):
    with open(PATCHED) as stream:
        text = stream.read()
    cut = tmp_path / "cut.def"
    cut.write_text(text[:text.index("SPECIALNETS 2 ;")])
    status, output = check_wiring(TAPEOUT, cut)
    assert status == 1
    assert "FAIL could not parse: %s: no SPECIALNETS section" % cut in output


def test_entry_without_closing_semicolon_fails(tmp_path):
    patched = edited(tmp_path, PATCHED, "open.def", ("      NEW M1 ( 2727 1269 ) VIA12 ;\nEND NETS",
                                                     "      NEW M1 ( 2727 1269 ) VIA12\nEND NETS"))
    status, output = check_wiring(TAPEOUT, patched)
    assert status == 1
    assert "FAIL could not parse: %s line 162: entry with no closing ; in NETS" % patched in output


# HASH
def test_hash_passes_on_the_recorded_value():
    script = os.path.join(HERE, "check_def_hash.py")
    for value in (TAPEOUT_MD5, TAPEOUT_MD5[:8].upper()):
        status, output = run(script, "--def", TAPEOUT, "--md5", value)
        assert status == 0, output
        assert output == "check_def_hash: PASS %s md5 %s\n" % (TAPEOUT, TAPEOUT_MD5)


def test_hash_fails_on_another_value_or_file(tmp_path):
    script = os.path.join(HERE, "check_def_hash.py")
    status, output = run(script, "--def", PATCHED, "--md5", TAPEOUT_MD5[:8])
    assert status == 1
    assert "check_def_hash: FAIL %s md5 " % PATCHED in output
    status, output = run(script, "--def", tmp_path / "missing.def", "--md5", TAPEOUT_MD5)
    assert status == 1
    assert "could not be read" in output
    status, output = run(script, "--def", TAPEOUT, "--md5", TAPEOUT_MD5[:7])
    assert status == 1


# SPARES
def test_used_spare_passes_when_listed():
    status, output = spare_report(PATCHED, "--used", CHANGES)
    assert status == 0, output
    assert "logic        0      1     1     1     1      1     2" in output
    assert "all           1      1     1     1     1       3      1     2" in output
    assert "spare_report: 0 faults" in output


def test_used_spare_fails_when_not_listed(tmp_path):
    status, output = spare_report(PATCHED)
    assert status == 1
    assert "FAIL logic 0: spare_logic_0_inv_0/A is on _21_, which no tie cell of the group drives" in output
    status, output = spare_report(PATCHED, "--used", changes_file(tmp_path, used_spares=[]))
    assert status == 1
    assert "FAIL logic 0: spare_logic_0_inv_0/A is on _21_, which no tie cell of the group drives" in output


def test_listed_spare_must_be_planned_and_rewired(tmp_path):
    changes = changes_file(tmp_path, used_spares=["spare_logic_0_inv_0", "spare_logic_0_nand2_0", "spare_logic_1_inv_0"])
    status, output = spare_report(PATCHED, "--used", changes)
    assert status == 1
    assert "FAIL logic 0: spare_logic_0_nand2_0 is listed as a used spare but is still wired as a spare" in output
    assert "FAIL used spare spare_logic_1_inv_0 is not in the plan" in output


def test_spare_table_without_used_is_unchanged():
    status, output = spare_report(TAPEOUT)
    assert status == 0, output
    assert output.splitlines()[0] == "unit     group    inv nand2  flop   tie        centre (um)  span (um)"
    assert "all           1      1     1     1     1       3\n" in output
