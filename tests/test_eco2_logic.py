import json
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
SCRIPT = os.path.join(os.path.dirname(HERE), "flow", "eco2_logic.py")
LIB_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
LIBS = [os.path.join(LIB_DIR, "asap7sc7p5t_%s" % name) for name in (
    "INVBUF_LVT_SS_nldm_220122.lib.gz", "SIMPLE_LVT_SS_nldm_211120.lib.gz", "SEQ_LVT_SS_nldm_220123.lib")]

# START NETLIST
# A routed block in miniature: scan flops behind a clock gate and a clock buffer, a hold buffer, input and output
# buffers, a tie cell and an unused spare.
START = """module top (clk, scan_en, a, b, c, y, z);
 input clk;
 input scan_en;
 input a;
 input b;
 input c;
 output y;
 output z;

 wire a_buffered;
 wire gated;
 wire leaf;
 wire n1;
 wire n1_hold;
 wire n2;
 wire q1;
 wire q2;
 wire low;
 wire spare_low;

 BUFx2_ASAP7_75t_L input1 (.A(a),
    .Y(a_buffered));
 ICGx1_ASAP7_75t_L \\u_unit.u_gate.u_icg  (.CLK(clk),
    .ENA(c),
    .SE(scan_en),
    .GCLK(gated));
 BUFx4_ASAP7_75t_L clkbuf_leaf (.A(gated),
    .Y(leaf));
 NAND2x1_ASAP7_75t_L _10_ (.A(a_buffered),
    .B(b),
    .Y(n1));
 HB1xp67_ASAP7_75t_L hold1 (.A(n1),
    .Y(n1_hold));
 SDFHx1_ASAP7_75t_L \\u_unit.r1$_DFF_P_  (.CLK(leaf),
    .D(n1_hold),
    .SE(scan_en),
    .SI(c),
    .QN(q1));
 XOR2x2_ASAP7_75t_L _11_ (.A(q1),
    .B(c),
    .Y(n2));
 SDFHx1_ASAP7_75t_L \\u_unit.r2$_DFF_P_  (.CLK(clk),
    .D(n2),
    .SE(scan_en),
    .SI(q1),
    .QN(q2));
 BUFx2_ASAP7_75t_L output1 (.A(q2),
    .Y(y));
 TIELOx1_ASAP7_75t_L tie1 (.L(low));
 BUFx2_ASAP7_75t_L output2 (.A(low),
    .Y(z));
 TIELOx1_ASAP7_75t_L spare_unit_0_tie_0 (.L(spare_low));
 NAND2x1_ASAP7_75t_L spare_unit_0_nand2_0 (.A(spare_low),
    .B(spare_low));
 FILLER_ASAP7_75t_L FILLER_0_0 ();
endmodule
"""

# NEW NETLIST
# The same design as synthesis writes it, with the register bodies and cones below.
NEW = """module top(clk, scan_en, a, b, c, y, z);
  input clk;
  input scan_en;
  input a;
  input b;
  input c;
  output y;
  output z;
  wire g;
  wire m1;
  wire m2;
  wire m3;
  wire p1;
  wire p2;
  wire p3;
  wire k;
  wire t;
  ICGx1_ASAP7_75t_L \\u_unit.u_gate.u_icg  (
    .GCLK(g),
    .CLK(clk),
    .ENA(c),
    .SE(scan_en)
  );
%s
  DFFHQNx1_ASAP7_75t_L \\u_unit.r1$_DFF_P_  (
    .QN(p1),
    .CLK(g),
    .D(m1)
  );
  DFFHQNx1_ASAP7_75t_L \\u_unit.r2$_DFF_P_  (
    .QN(p2),
    .CLK(%s),
    .D(m2)
  );
  BUFx2_ASAP7_75t_L _90_ (
    .Y(y),
    .A(p2)
  );
%s
endmodule
"""

# Register 1 as a NAND through an AND and an inverter, register 2 as the XOR through an XNOR and an inverter
SAME_CONES = """  AND2x2_ASAP7_75t_L _20_ (.Y(k), .A(a), .B(b));
  INVx1_ASAP7_75t_L _21_ (.Y(m1), .A(k));
  XNOR2x2_ASAP7_75t_L _22_ (.Y(m3), .A(p1), .B(c));
  INVx1_ASAP7_75t_L _23_ (.Y(m2), .A(m3));"""
CHANGED_CONES = """  AND2x2_ASAP7_75t_L _20_ (.Y(k), .A(a), .B(b));
  INVx1_ASAP7_75t_L _21_ (.Y(m1), .A(k));
  OR2x2_ASAP7_75t_L _22_ (.Y(m2), .A(p1), .B(c));"""
LOW_OUTPUT = """  TIELOx1_ASAP7_75t_L _91_ (.L(t));
  BUFx2_ASAP7_75t_L _92_ (.Y(z), .A(t));"""
NEW_REGISTER = """  wire h;
  wire p4;
  ICGx1_ASAP7_75t_L \\u_unit.u_extra_gate.u_icg  (.GCLK(h), .CLK(clk), .ENA(b), .SE(scan_en));
  DFFHQNx1_ASAP7_75t_L \\u_unit.r3$_DFF_P_  (.QN(p4), .CLK(h), .D(p1));
  INVx1_ASAP7_75t_L _93_ (.Y(z), .A(p4));"""


def new_netlist(cones=SAME_CONES, clock="clk", tail=LOW_OUTPUT, rename=None):
    text = NEW % (cones, clock, tail)
    if rename:
        text = text.replace(*rename)
    return text


def run(tmp_path, new_text, start_text=START):
    tmp_path.mkdir(parents=True, exist_ok=True)
    start = tmp_path / "start.v"
    new = tmp_path / "new.v"
    start.write_text(start_text)
    new.write_text(new_text)
    out = tmp_path / "out"
    result = subprocess.run([sys.executable, SCRIPT, "--tapeout", str(start), "--synth", str(new), "--out", str(out), "--libs"] + LIBS,
                            capture_output=True, text=True)
    edits = None
    if (out / "edits.json").exists():
        edits = json.loads((out / "edits.json").read_text())
    return result.returncode, result.stdout + result.stderr, edits, out


def test_equal_function_gives_an_empty_edit(tmp_path):
    status, output, edits, _ = run(tmp_path, new_netlist())
    assert status == 0, output
    assert edits["changed_points"] == []
    assert edits["add"] == [] and edits["remove"] == [] and edits["connect"] == []


def test_changed_register_is_copied_and_its_old_cone_swept(tmp_path):
    status, output, edits, out = run(tmp_path, new_netlist(cones=CHANGED_CONES))
    assert status == 0, output
    assert edits["changed_points"] == [{"name": "u_unit.r2$_DFF_P_", "kind": "register", "reason": "changed"}]
    assert [cell["master"] for cell in edits["add"]] == ["OR2x2_ASAP7_75t_L"]
    added = edits["add"][0]
    assert added["name"] == "eco2_unit_0" and added["unit"] == "unit"
    assert added["pins"] == {"A": "q1", "B": "c", "Y": "eco2_net_0"}
    assert edits["connect"] == [{"instance": "u_unit.r2$_DFF_P_", "pin": "D", "from": "n2", "to": "eco2_net_0"}]
    assert edits["remove"] == ["_11_"]
    assert edits["swept_nets"] == ["n2"]
    patched = (out / "patched.v").read_text()
    assert "_11_" not in patched and " wire n2;" not in patched
    assert "spare_unit_0_nand2_0" in patched and "FILLER_0_0" in patched

    # The patched netlist read back as the start leaves nothing to change
    status, output, edits, _ = run(tmp_path / "again", new_netlist(cones=CHANGED_CONES), patched)
    assert status == 0, output
    assert edits["changed_points"] == []


def test_new_register_new_gate_and_changed_output(tmp_path):
    status, output, edits, out = run(tmp_path, new_netlist(tail=NEW_REGISTER))
    assert status == 0, output
    points = {point["name"]: point for point in edits["changed_points"]}
    assert points["u_unit.r3$_DFF_P_"]["reason"] == "new"
    assert points["u_unit.u_extra_gate.u_icg"]["reason"] == "new"
    assert points["z"]["kind"] == "output"
    assert edits["flops"] == [{"name": "u_unit.r3$_DFF_P_", "master": "DFFHQNx1_ASAP7_75t_L", "unit": "unit",
                               "pins": {"D": "q1", "QN": "eco2_net_1"}, "clock": {"gate": "u_unit.u_extra_gate.u_icg"}}]
    assert edits["clock_gates"][0]["pins"] == {"ENA": "b"}
    assert edits["clock_gates"][0]["clock"] == {"gate": None}
    assert edits["add"] == [{"name": "eco2_unit_0", "master": "INVx1_ASAP7_75t_L", "unit": "unit",
                             "pins": {"Y": "eco2_net_0", "A": "eco2_net_1"}}]
    assert edits["connect"] == [{"instance": "output2", "pin": "A", "from": "low", "to": "eco2_net_0"}]
    assert edits["remove"] == ["tie1"]

    status, output, edits, _ = run(tmp_path / "again", new_netlist(tail=NEW_REGISTER), (out / "patched.v").read_text())
    assert status == 0, output
    assert edits["changed_points"] == []


def test_renamed_register_fails(tmp_path):
    status, output, edits, _ = run(tmp_path, new_netlist(rename=("u_unit.r2$", "u_unit.r2_renamed$")))
    assert status == 1
    assert "u_unit.r2$_DFF_P_" in output and "missing" in output
    assert edits is None


def test_register_on_another_clock_gate_fails(tmp_path):
    status, output, edits, _ = run(tmp_path, new_netlist(clock="g"))
    assert status == 1
    assert "u_unit.r2$_DFF_P_" in output and "clock gate u_unit.u_gate.u_icg" in output
    assert edits is None
