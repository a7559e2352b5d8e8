import json
import os
import shutil
import subprocess

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
CASES = os.path.join(HERE, "cases")


def run_check(target, tmp_path, **variables):
    pending = tmp_path / "pending"
    command = ["make", "-s", "-f", "flow/checks.mk", target, "CHECKS_DIR=%s" % (tmp_path / "checks"), "PENDING=%s" % pending]
    command += ["%s=%s" % item for item in variables.items()]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    rows = pending.read_text() if pending.exists() else ""
    return result.returncode, result.stdout + result.stderr, rows


def test_cut_scan_chain_fails(tmp_path):
    netlist = os.path.join(CASES, "scan_chain_cut", "netlist.v")
    status, output, rows = run_check("scan-shift-sim", tmp_path, FINAL_NETLIST=netlist)
    assert status != 0
    assert "chain 7 is broken in the netlist" in output
    assert "scan_shift_sim: FAIL 11 of 12 chains" in output
    assert rows.startswith("scan_shift_sim ")

    joined = tmp_path / "joined.v"
    with open(netlist) as stream:
        joined.write_text(stream.read().replace(".SI(tie)", ".SI(c7_q0)"))
    status, output, rows = run_check("scan-shift-sim", tmp_path, FINAL_NETLIST=joined)
    assert status == 0, output
    assert "scan_shift_sim: PASS 12 of 12 chains" in output
    assert rows == ""


def test_control_flop_without_reset_fails(tmp_path):
    with open(os.path.join(ROOT, "design.json")) as stream:
        files = json.load(stream)["files"]
    copy = tmp_path / "design"
    for path in files:
        (copy / path).parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(os.path.join(ROOT, path), copy / path)
    patch = os.path.join(CASES, "reset_x_bad", "out_valid_without_reset.patch")
    subprocess.run(["patch", "-p1", "-d", str(copy), "-i", patch], check=True, capture_output=True)
    rtl = " ".join(str(copy / path) for path in files)
    models = "tb/models/ICGx1_ASAP7_75t_L.sv tb/models/fakeram_256x64.sv"
    status, output, rows = run_check("reset-x-rtl", tmp_path, RESET_X_RTL_FILES="%s %s" % (rtl, models))
    assert status != 0
    assert "FAIL out_valid is unknown at edge 3" in output
    assert "in_ready is unknown" not in output
    assert rows.startswith("reset_x_rtl ")


def test_slvt_over_limit_fails(tmp_path):
    status, output, rows = run_check("slvt-share", tmp_path, FINAL_DEF=os.path.join(CASES, "slvt_over", "final.def"))
    assert status != 0
    assert "slvt_share: FAIL 4 of 9 cells are SLVT (44.4%" in output
    assert rows.startswith("slvt_share ")


def test_bad_floorplan_fails_each_target(tmp_path):
    case = os.path.join(CASES, "floorplan_bad")
    files = dict(FINAL_DEF=os.path.join(case, "placed.def"), FLOORPLAN_PLAN=os.path.join(case, "plan.json"),
                 SYNTH_NETLIST=os.path.join(case, "netlist.v"), SLICE_PLAN=os.path.join(case, "slices.json"))
    status, output, rows = run_check("final-floorplan", tmp_path, **files)
    assert status != 0
    for line in ("outline: FAIL die 240.000 x 69.390 um, 3.459:1", "utilisation: FAIL 36.0% planned",
                 "pin_sides: FAIL 1 of 2 signal pins", "placed_floorplan: FAIL 15 other faults"):
        assert line in output, line
    assert [row.split()[0] for row in rows.splitlines()] == ["outline", "utilisation", "pin_sides", "placed_floorplan"]

    status, output, rows = run_check("sliced-registers", tmp_path, **files)
    assert status != 0
    assert "sliced_registers: FAIL 1 of 1 sliced registers off their slot" in output
    assert "sliced_registers " in rows


def test_lost_clock_gate_fails(tmp_path):
    netlist = os.path.join(CASES, "clock_gate_lost", "netlist.v")
    status, output, rows = run_check("clock-gating", tmp_path, FINAL_NETLIST=netlist)
    assert status != 0
    assert "FAIL 70.00% of the flops are gated, below the RTL's" in output
    assert "clock_gating: FAIL 7 of 10 flops behind 1 clock gates" in output
    assert rows.startswith("clock_gating ")


def sram_netlist(bypassed=None, shared=None):
    """Eight SRAMs, each clocked through a tap buffer after its own gate, as the routed netlist has them."""
    lines = ["module hoodoo_rmd (clk, scan_en);", "input clk;", "input scan_en;"]
    units = [("u_raw_lines", 2), ("u_noise_table", 2), ("u_combined_rows", 4)]
    for unit, count in units:
        for number in range(count):
            wrapper = "%s.u_ram%d" % (unit, number)
            name = wrapper.replace(".", "_")
            lines.append("ICGx8DC_ASAP7_75t_L \\%s.u_clock_gate.u_icg  (.CLK(clk), .ENA(access_%s), .SE(scan_en), "
                         ".GCLK(gated_%s));" % (wrapper, name, name))
            lines.append("BUFx4_ASAP7_75t_L tap_%s (.A(gated_%s), .Y(macro_clock_%s));" % (name, name, name))
            clock = "macro_clock_%s" % name
            if wrapper == bypassed:
                clock = "clk"
            if wrapper == shared:
                lines.append("DFFHQNx1_ASAP7_75t_L extra_%s (.CLK(macro_clock_%s), .D(scan_en));" % (name, name))
            lines.append("fakeram_256x64 \\%s.u_macro  (.clk(%s), .ce_in(access_%s));" % (wrapper, clock, name))
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def test_bypassed_sram_gate_fails(tmp_path):
    netlist = tmp_path / "gated.v"
    netlist.write_text(sram_netlist())
    status, output, rows = run_check("sram-gates", tmp_path, FINAL_NETLIST=netlist)
    assert status == 0, output
    assert "sram_clock_gates: PASS 8 of 8 SRAM clock pins driven through their own clock gate" in output
    assert rows == ""

    netlist.write_text(sram_netlist(bypassed="u_combined_rows.u_ram2", shared="u_raw_lines.u_ram1"))
    status, output, rows = run_check("sram-gates", tmp_path, FINAL_NETLIST=netlist)
    assert status != 0
    assert "FAIL u_combined_rows.u_ram2.u_macro clk is not driven through a clock gate" in output
    assert "FAIL u_raw_lines.u_ram1.u_macro gate u_raw_lines.u_ram1.u_clock_gate.u_icg also clocks" in output
    assert "sram_clock_gates: FAIL 6 of 8 SRAM clock pins driven through their own clock gate" in output
    assert rows.startswith("sram_clock_gates ")


def test_one_lane_netlist_fails_two_lanes(tmp_path):
    netlist = os.path.join(CASES, "lane_registers", "one_lane.v")
    status, output, rows = run_check("lane-registers", tmp_path, SYNTH_NETLIST=netlist, LANES=2)
    assert status != 0
    assert "lane_registers: FAIL 3 registers, guided lane registers by lane: lane 0 2, 2 lanes expected" in output
    assert rows.startswith("lane_registers ")

    status, output, rows = run_check("lane-registers", tmp_path, SYNTH_NETLIST=netlist, LANES=1)
    assert status == 0, output
    assert rows == ""
