# Floorplan-stage timing of the full core

We timed the full core's 2_1_floorplan.odb in OpenROAD with the slow-corner
Liberty and each mode's SDC, before any full flow run, to choose the first
clock periods. The floorplan step had already resized the netlist
(repair_timing at the floorplan stage), so these are wire-free figures after
sizing.

## First look (clk 800 ps, dbg_clk 1000 ps)

The functional mode had 2,393 failing endpoints and a TNS of -291.5 ns. Its
worst paths did not involve the arrays:

| startpoint group | endpoint group | endpoints | TNS (ns) | worst (ps) |
|---|---|---|---|---|
| pipeline decode and forwarding | multiplier partial products | 152 | -38.7 | -454 |
| data TLB array | divider | 192 | -14.4 | -118 |
| branch resolve PC | instruction-cache, BHT, BTB, ITLB addresses | 83 | -30.5 | -413 |
| refill control | data-cache data arrays | 800 | -29.2 | -43 |

The multiplier's first stage formed four 64 x 16 products in one cycle behind
the operand forwarding. It set the clock, and no macro placement can move it.
It now forms eight 64 x 8 products, and the second stage adds eight partial
products instead of four. The smoke test still passes on both configurations
(114 and 321 checks).

The flow SDC, which has no case analysis so that both clocks reach the arrays,
showed a -412 ps path on dbg_clk from the data TLB through the tag compare and
the stall logic to a data-cache address. That path cannot occur: in the debug
mode the array inputs are driven by the debug unit. The debug-mode SDC also
timed array outputs into clk-domain registers, which capture nothing in that
mode (-907 ps). Both are now cut, with the reasons in the constraints, and the
two synchronizer crossings are bounded by the capturing clock's period.

## After the fixes (clk 1200 ps, dbg_clk 620 ps)

| group | worst slack (ps) | TNS (ns) |
|---|---|---|
| clk | -82 (BHT address from branch resolve) | -2.1 |
| dbg_clk | +36 (debug write data to a data-cache array) | 0 |

The worst functional paths are now array address and data paths, which the
macro placement does affect. These periods are the first calibration point
only: wires, the clock tree and repair will move them, and the routed baseline
decides.

Not run: the fast corner, and any figure after placement.
