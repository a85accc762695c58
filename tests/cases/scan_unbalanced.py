# -----------------------------------------------------------------------------
# scan_unbalanced.py
# Writes scan_unbalanced.v, sixteen chains out of balance
# -----------------------------------------------------------------------------
import os

# Chain 0 is 12 flops against 10 in the other core_clk chains (20% spread)
LENGTHS = [12] + [10] * 14 + [4]

PORTS = [
    ("input", 0, "core_clk"), ("input", 0, "cfg_clk"),
    ("input", 0, "core_rst_n"), ("input", 0, "cfg_rst_n"),
    ("input", 0, "dmrs_valid"), ("output", 0, "dmrs_ready"),
    ("input", 0, "dmrs_sos"), ("input", 128, "dmrs_data"),
    ("input", 148, "pt_in"), ("output", 148, "pt_out"),
    ("input", 0, "eq_req_valid"), ("output", 0, "eq_req_ready"),
    ("input", 11, "eq_req_addr"), ("output", 0, "eq_rsp_valid"),
    ("output", 128, "eq_rsp_data"), ("output", 0, "eq_rec_valid"),
    ("output", 9, "eq_rec_rb"),
    ("input", 0, "s_axi_awvalid"), ("output", 0, "s_axi_awready"),
    ("input", 12, "s_axi_awaddr"), ("input", 0, "s_axi_wvalid"),
    ("output", 0, "s_axi_wready"), ("input", 32, "s_axi_wdata"),
    ("input", 4, "s_axi_wstrb"), ("output", 0, "s_axi_bvalid"),
    ("input", 0, "s_axi_bready"), ("output", 2, "s_axi_bresp"),
    ("input", 0, "s_axi_arvalid"), ("output", 0, "s_axi_arready"),
    ("input", 12, "s_axi_araddr"), ("output", 0, "s_axi_rvalid"),
    ("input", 0, "s_axi_rready"), ("output", 32, "s_axi_rdata"),
    ("output", 2, "s_axi_rresp"),
    ("input", 0, "scan_en"), ("input", 16, "scan_in"), ("output", 16, "scan_out"),
]

lines = [
    "// -----------------------------------------------------------------------------",
    "// scan_unbalanced.v",
    "// Sixteen scan chains out of balance, a failing case",
    "// -----------------------------------------------------------------------------",
    "// Written by tests/cases/scan_unbalanced.py",
    "module lielupe_ce (" + ", ".join(name for _, _, name in PORTS) + ");",
]
for direction, width, name in PORTS:
    lines.append(f"  {direction} {f'[{width - 1}:0] ' if width else ''}{name};")
lines.append("")

for chain, length in enumerate(LENGTHS):
    clock = "cfg_clk" if chain == len(LENGTHS) - 1 else "core_clk"
    previous = f"scan_in[{chain}]"
    for flop in range(length):
        output = f"scan_out[{chain}]" if flop == length - 1 else f"chain{chain}_{flop}"
        if flop < length - 1:
            lines.append(f"  wire {output};")
        lines.append(f"  SDFHx1_ASAP7_75t_R u_chain{chain}_{flop} (.CLK({clock}), .D(1'b0), "
                     f".SE(scan_en), .SI({previous}), .QN({output}));")
        previous = output
    lines.append("")

lines.append("endmodule")
path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_unbalanced.v")
with open(path, "w") as handle:
    handle.write("\n".join(lines) + "\n")
