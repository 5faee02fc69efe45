"""Writes the two netlists of the reset fan-out check's test into a folder: good.v, in which each
synchronizer reaches exactly the registers that the check lists, and bad.v, in which the clk
synchronizer also reaches two more registers of the write port and not its W valid register, and
the ring synchronizer also reaches a request field, as in the netlist of the design before the
reset mend. Kit cells only; names follow the synthesized top's."""

import argparse
import pathlib

CLK_LISTED = ["u_reset.stretch_count[0]", "u_reset.stretch_count[1]", "u_reset.core_rst_n", "u_reset.reset_held[0]",
              "u_reset.port_drain", "u_reset.port_in_reset", "u_write_port.wr_wvalid", "u_steering.rows_tready",
              "u_steering.rows_load", "u_result_buffer.res_tvalid"]
RING_LISTED = ["u_ring_node.request_toggle", "u_ring_node.waiting", "u_ring_node.answer_ready",
               "u_ring_node.ring_out_valid"]


def netlist(clk_regs, ring_regs, free_regs):
    lines = ["module hje_top(clk, rst_n, ring_clk, ring_rst_n, a, y);",
             "  input clk, rst_n, ring_clk, ring_rst_n, a;", "  output y;",
             "  wire one, s1, s1n, s2n, r1, r1n, r2n, sync, ring_sync;",
             "  TIEHIx1_ASAP7_75t_R tie (.H(one));"]
    for prefix, clock, reset, out in (("u_reset", "clk", "rst_n", "sync"), ("u_ring_node", "ring_clk", "ring_rst_n", "ring_sync")):
        lines += [f"  wire {prefix}_q1n, {prefix}_q1, {prefix}_q2n;",
                  f"  DFFASRHQNx1_ASAP7_75t_R \\{prefix}.u_rst_sync.stage1$_DFF_PN0_  (.CLK({clock}), .D(one), .RESETN({reset}), .SETN(one), .QN({prefix}_q1n));",
                  f"  INVx1_ASAP7_75t_R {prefix}_inv1 (.A({prefix}_q1n), .Y({prefix}_q1));",
                  f"  DFFASRHQNx1_ASAP7_75t_R \\{prefix}.u_rst_sync.stage2$_DFF_PN0_  (.CLK({clock}), .D({prefix}_q1), .RESETN({reset}), .SETN(one), .QN({prefix}_q2n));",
                  f"  INVx1_ASAP7_75t_R {prefix}_inv2 (.A({prefix}_q2n), .Y({out}));"]
    index = 0
    for regs, source, clock in ((clk_regs, "sync", "clk"), (ring_regs, "ring_sync", "ring_clk"), (free_regs, "a", "clk")):
        for reg in regs:
            lines += [f"  wire d{index}, q{index};",
                      f"  AND2x2_ASAP7_75t_R g{index} (.A({source}), .B(a), .Y(d{index}));",
                      f"  DFFHQNx1_ASAP7_75t_R \\{reg}$_DFF_P_  (.CLK({clock}), .D(d{index}), .QN(q{index}));"]
            index += 1
    lines += ["  BUFx2_ASAP7_75t_R out (.A(q0), .Y(y));", "endmodule", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for good.v and bad.v")
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "good.v").write_text(netlist(CLK_LISTED, RING_LISTED, []))
    bad_clk = [reg for reg in CLK_LISTED if reg != "u_write_port.wr_wvalid"] + ["u_write_port.w_loaded", "u_write_port.skid_valid"]
    bad_ring = RING_LISTED + ["u_ring_node.request_address[0]"]
    (out / "bad.v").write_text(netlist(bad_clk, bad_ring, ["u_write_port.wr_wvalid"]))


if __name__ == "__main__":
    main()
