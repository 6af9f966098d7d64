# rxeq hand-off views

The block is handed off as an L-shaped hard macro of 2582.44 x 2584.00 um with its north-east quarter (the notch) left free. Every view is written from the final database by `make views` into `build/rxeq/views/`. The abstract, the timing models and the hand-off SDC are committed here as generated files, renewed by `make views-update`, and sign-off holds them equal to the ones it rebuilds. They are never edited by hand.

| File | Content |
|---|---|
| `rxeq.lef` | Abstract: pins with their layers and positions, blockages on every layer drawn as the L, with feed corridors to the supply strap ends on met5 |
| `rxeq_func_ss.lib`, `rxeq_func_ff.lib`, `rxeq_func_tt.lib` | Timing models in the functional mode |
| `rxeq_shift_ss.lib`, `rxeq_shift_ff.lib`, `rxeq_shift_tt.lib` | Timing models in scan shift |
| `rxeq_func_ss.sdc`, `rxeq_func_ff.sdc`, `rxeq_func_tt.sdc` | Functional constraints for the flat netlist, sourcing nothing |
| `rxeq_shift_ss.sdc`, `rxeq_shift_ff.sdc`, `rxeq_shift_tt.sdc` | Scan shift constraints for the flat netlist, sourcing nothing |

Release 1.2, the functional ECO of the AXI responses, has its own set in `eco/`, written by `make LEVEL=eco views` from the ECO level's final database into `build/rxeq_eco/views/` and renewed by `make LEVEL=eco views-update`. Its files have the same names and content as those below, and the ECO's sign-off configuration holds them equal to the rebuilt ones. The files here are release 1.1's.

The 80 MHz speed grade of release 1.3 has its set in `rxeq_80/`, written by `make LEVEL=rxeq_80 views` from the grade's final database into `build/rxeq_80/views/` and renewed by `make LEVEL=rxeq_80 views-update`, with its schedule and hold-share tables beside them. Its abstract carries the pins of `rxeq.lef` here on the same layers at the same positions (`make LEVEL=rxeq_80 compare-pins`), and the grade's sign-off configuration holds the set equal to the rebuilt one.

Two hand-off tables are committed here as well, written from the final database by the project checks (`make clock-checks`, `make hold-share`) into the build folder's views: `rxeq_skew_schedule.rst` (each offset clock pin and capture group, intended and achieved arrival at ss and ff, the path served with its setup slack at ss and hold slack at ff, and how the offset was chosen) and `rxeq_hold_share.rst` (the hold-buffer area share). Sign-off does not compare them.

The rest of the set is too large to commit and stays in the build folder:

| File | Content |
|---|---|
| `rxeq.gds` | The final GDS with the cells' and SRAMs' layouts merged, so it needs no other library |
| `rxeq.v`, `rxeq_power.v` | Final netlist without and with supply pins |
| `rxeq_ss.spef`, `rxeq_ff.spef`, `rxeq_tt.spef` | Parasitics of each corner |

## Corners

Each corner pairs a cell corner with the extraction rules that sign-off uses for it. The SRAM has only a typical view, which is read at every corner, so the ss and ff models are estimates for paths through the SRAMs. Their first comment says so.

| Corner | Cells | SRAM | Extraction |
|---|---|---|---|
| ss | `ss_100C_1v60` | TT 1.8 V 25 C | `rules.openrcx.sky130A.max.calibre` |
| ff | `ff_n40C_1v95` | TT 1.8 V 25 C | `rules.openrcx.sky130A.min.calibre` |
| tt | `tt_025C_1v80` | TT 1.8 V 25 C | `rules.openrcx.sky130A.nom.calibre` |

## Abstract

Pins lie on met2 and met3 on the L's outer edges, the two edges of the notch included. LEF has only a rectangular SIZE, which is the bounding box, and the kit's technology LEF defines no OVERLAP layer. The notch is therefore kept free by the blockages alone, and a placer that checks overlaps by SIZE sees the whole bounding box as taken.

The supply pins are the met5 straps, which end 10.12 um inside the west edge and the south arm's east edge. Since met5 is the top layer, its blockage is drawn as 197 rectangles that leave a feed corridor in front of each of those 192 strap ends, from the edge to 1.6 um onto the strap and 1.6 um wider than the strap on each side, so that the chip can run its feed wire in. `flow/views.tcl` stops if another net's met5 wire or via comes within 1.6 um of a corridor.

## Timing models

Each model is written by OpenSTA in a session with only its own corner loaded, on the parasitics extracted at that corner. The arcs hold no port driver, port delay, load, derate or clock uncertainty, so the user applies their own. The generated clocks are removed before the model is written, because a model ties arcs only to clock ports. The AXI arcs then refer to every core_clk edge, which is conservative for the divided axi_clk, and `axi_clk_out` becomes a plain output timed from core_clk. OpenSTA writes a delay for both output transitions of every clock edge, and the tables without a real path are dropped (the gated `axi_clk_out` only rises after a rising core_clk).

A clock-to-output table is built from the output driver's own table, without the wire between driver and port. At the pin's own load it equals flat timing, while at an added load it is optimistic. The error is largest on `s_axi_wready`, whose buffer is fed from the `s_axi_awready` port net, so a load on `s_axi_awready` slows both outputs and the model sees only one of them.

## Hand-off SDC

`scripts/handoff_sdc.tcl` expands the project's SDC of each mode: the files it sources are inlined, variables and expressions resolved, and every comment kept beside its constraint. Port budgets in the project's SDC count from the mean clock arrival, which the sign-off's helper finds on the built tree. The register it picks depends on the corner, so there is one hand-off SDC for each mode and corner, naming the register clock pin picked in a session of that corner alone. The copies therefore apply to the flat netlist with its parasitics, and not to the abstract.

## Checks

`make check-views` runs `scripts/check_views.py` on the built views, and fails on any mismatch and on any check that cannot run.

| View | Held against |
|---|---|
| GDS | One top cell `rxeq` spanning the die, no cell without a layout |
| Abstract | Each pin's name, layer, shape and edge, the SIZE and the blockages against the final database; each layer's blockages and the met5 feed corridors, without overlap, cover exactly the L |
| Netlists | Ports and instances (name and master) against the final database, supply connections in `rxeq_power.v` only |
| Parasitics | Read without a warning, and no driver with a load left unannotated |
| Timing models | Every arc against flat timing of the final database in the model's session, within 1 ps |
| Hand-off SDC | Nothing sourced or unresolved, every comment of the project's SDC kept, and the same constrained endpoints and worst slack of each clock group as the project's SDC at its corner |
