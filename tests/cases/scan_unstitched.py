# -----------------------------------------------------------------------------
# scan_unstitched.py
# Writes scan_unstitched.def, a scan flop off the chains
# -----------------------------------------------------------------------------
import os

# Sixteen chains of two flops each, chain 15 on cfg_clk, then one scan flop
# that no chain reaches and one spare flop tied low, which the check passes over.
CHAINS = 16
LENGTH = 2
STEP   = 54
ROW_Y  = 2160
HEIGHT = 270
WIDTH  = 1350

components = []
nets = {"core_clk": ["( PIN core_clk )"], "cfg_clk": ["( PIN cfg_clk )"], "spare_b0_0_tie": []}
pins = ["core_clk", "cfg_clk"]
x = 2160

for chain in range(CHAINS):
    clock = "cfg_clk" if chain == CHAINS - 1 else "core_clk"
    previous = f"scan_in[{chain}]"
    nets[previous] = [f"( PIN {previous} )"]
    pins.append(previous)
    for flop in range(LENGTH):
        name = f"u_chain{chain}_{flop}"
        components.append(f"    - {name} SDFHx1_ASAP7_75t_R + PLACED ( {x} {ROW_Y} ) N ;")
        x += WIDTH
        nets[clock].append(f"( {name} CLK )")
        nets[previous].append(f"( {name} SI )")
        output = f"scan_out[{chain}]" if flop == LENGTH - 1 else f"chain{chain}_{flop}"
        nets[output] = [f"( {name} QN )"]
        if flop == LENGTH - 1:
            nets[output].append(f"( PIN {output} )")
            pins.append(output)
        previous = output

components.append(f"    - u_stray SDFHx1_ASAP7_75t_R + PLACED ( {x} {ROW_Y} ) N ;")
nets["core_clk"].append("( u_stray CLK )")
x += WIDTH
components.append(f"    - spare_b0_0_sdfh_0 SDFHx1_ASAP7_75t_R + FIXED ( {x} {ROW_Y} ) N ;")
x += WIDTH
components.append(f"    - spare_b0_0_tielo TIELOx1_ASAP7_75t_R + FIXED ( {x} {ROW_Y} ) N ;")
nets["spare_b0_0_tie"] = [f"( spare_b0_0_sdfh_0 {pin} )" for pin in ("CLK", "D", "SE", "SI")]
nets["spare_b0_0_tie"].append("( spare_b0_0_tielo L )")
x += 2 * WIDTH

lines = [
    "# -----------------------------------------------------------------------------",
    "# scan_unstitched.def",
    "# A scan flop that no chain reaches, a failing case",
    "# -----------------------------------------------------------------------------",
    "# Written by tests/cases/scan_unstitched.py",
    "VERSION 5.8 ;",
    'DIVIDERCHAR "/" ;',
    'BUSBITCHARS "[]" ;',
    "DESIGN lielupe_ce ;",
    "UNITS DISTANCE MICRONS 1000 ;",
    f"DIEAREA ( 0 0 ) ( {x + 2160} {ROW_Y + HEIGHT + 2160} ) ;",
    f"ROW ROW_0 asap7sc7p5t 2160 {ROW_Y} N DO {(x - 2160) // STEP} BY 1 STEP {STEP} 0 ;",
    f"COMPONENTS {len(components)} ;",
    *components,
    "END COMPONENTS",
    f"PINS {len(pins)} ;",
]
for pin in pins:
    direction = "OUTPUT" if pin.startswith("scan_out") else "INPUT"
    use = "CLOCK" if pin.endswith("_clk") else "SIGNAL"
    lines.append(f"    - {pin} + NET {pin} + DIRECTION {direction} + USE {use} ;")
lines.append("END PINS")
lines.append(f"NETS {len(nets)} ;")
for net, members in nets.items():
    lines.append(f"    - {net} {' '.join(members)} + USE SIGNAL ;")
lines.append("END NETS")
lines.append("END DESIGN")

path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_unstitched.def")
with open(path, "w") as handle:
    handle.write("\n".join(lines) + "\n")
