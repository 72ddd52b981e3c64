#!/usr/bin/env python3
"""A small netlist with three clock gates: one takes its test enable from the
scan enable port through a buffer, one has it tied low and one takes it from
a NAND gate; flow/check_gate_enables.py must report the second and third.

    python3 tests/cases/gate_enables_bad.py build/gate_enables_bad/bad.v
"""
import os
import sys

(path,) = sys.argv[1:]
text = """module scdma_fec (clk, scan_en, a, b, q);
  input clk;
  input scan_en;
  input a;
  input b;
  output [2:0] q;
  wire scan_en_0;
  wire low;
  wire logic;
  wire [2:0] gclk;
  sg13g2_buf_4 scan_en_buffer_0_0 (
    .A(scan_en),
    .X(scan_en_0)
  );
  sg13g2_tielo tie (
    .L_LO(low)
  );
  sg13g2_nand2_1 gate_logic (
    .A(a),
    .B(b),
    .Y(logic)
  );
  sg13g2_slgcp_1 good_gate (
    .CLK(clk),
    .GATE(a),
    .SCE(scan_en_0),
    .GCLK(gclk[0])
  );
  sg13g2_slgcp_1 tied_gate (
    .CLK(clk),
    .GATE(a),
    .SCE(low),
    .GCLK(gclk[1])
  );
  sg13g2_slgcp_1 logic_gate (
    .CLK(clk),
    .GATE(b),
    .SCE(logic),
    .GCLK(gclk[2])
  );
  sg13g2_dfrbpq_1 r0 (.CLK(gclk[0]), .D(a), .RESET_B(b), .Q(q[0]));
  sg13g2_dfrbpq_1 r1 (.CLK(gclk[1]), .D(a), .RESET_B(b), .Q(q[1]));
  sg13g2_dfrbpq_1 r2 (.CLK(gclk[2]), .D(a), .RESET_B(b), .Q(q[2]));
endmodule
"""
os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
with open(path, "w") as handle:
    handle.write(text)
print("three clock gates, two of them off the scan enable, written to %s" % path)
