# gather

`gather` is the strided shadow-aperture gather unit of a many-core SoC's
memory-side controller. Cores read 64-byte lines of a shadow window, and each
line maps, through one of 64 descriptors, onto up to 64 strided elements in
memory. The unit walks the descriptor's nested loops, merges elements that
share a memory line into one fetch, places the returned bytes into an
assembly buffer and returns the finished line. It is hardened flat on ASAP7
at 1.1 GHz (SS, 0.63 V, 100 C, long-life view) with 11 SRAM macros.

![Final layout, cells coloured by unit (run r11)](runs/r11_final.png)

The design is described in `doc/spec.rst` (the specification, with its
floorplan and clocking) and `doc/interface.rst` (ports, registers and
ordering rules). `doc/design_review.rst` holds the review table, and
`doc/integration.rst` the integration notes for the chip (outline, pins,
port budgets, clocks, resets, scan, power and hand-off views).

## Targets and results

The outline is fixed from the RTL freeze's netlist (151.74 x 227.61 um,
51.8% starting utilization; the derivation is in the specification's
Floorplan section). The RTL was frozen at commit `e04fc4e`; the tracker's
clock-gate enables were changed after r11 with r07's timing report as
their reason (`git log rtl/`).

Figures are from run r11 unless the row says otherwise: the clock tree,
routing and sign-off of the flow of `6f04426` on r07's synthesis and
placement, whose inputs are unchanged since `7b67812` (`runs/r11_gate_leaves.rst`).
r07 was the last `make signoff` from a clean checkout, on `7b67812`. The
SRAM macros have a typical-only view, so power, IR drop and every timing
figure that crosses a macro are estimates.

| target | limit | measured | run | status |
|---|---|---|---|---|
| clock | 1.1 GHz (909 ps) at SS aged | setup WNS -88.4 ps, TNS -32.8 ns (568 endpoints); +60.3 ps at TT, +108.4 ps at FF | r11 | missed |
| hold at FF and SS | no violation | -4.7 ps (FF, 2 endpoints), -5.7 ps (SS aged, 5 endpoints) | r11 | missed |
| lines in steady state | at most 8 cycles | 8.0 (`+test=workload`) | r11 sign-off | met |
| line return | at most 9 cycles | 9 (`+test=latency`) | r11 sign-off | met |
| placed cells | about 50,000 | 122,745 routed (109,368 after placement), at `LANES` = 3 | r11 | missed |
| SLVT share | at most 25% | 19.1% of cells | r11 | met |
| density by half (R5) | south fuller than north | 56.8% south, 42.2% north | r07 placement | met |
| coverage | 90% of lines and branches | 99.4% and 98.9% | r11 sign-off | met |
| mutants | at least 85% ('all'), 70% ('control') | 90% and 90% | r11 sign-off | met |
| clock slew | at most 50 ps at every clock pin | 32.5 ps at TT (sign-off, met); 66 pins over at SS and 6 at FF, worst 78.3 ps, none of them a register clock pin (own check) | r11 | missed at SS |
| port register skew | within 45.5 ps of the mean | 71.8 ps at SS, 14 of 1,196 clk port registers over; aclk met | r11 | missed |
| data slew | at most 100 ps | 2,435 pins over at SS, worst 236.8 ps | r11 | missed |
| clock trunks on M6 and M7 | every trunk run | 311 runs over the stub limit on tree buffer nets; aclk chain clean | r11 | missed |
| static IR drop | at most 3% per rail | 1.11% VDD (7.8 mV), 1.01% VSS | r11 | met (estimate) |
| routing | no router violation, open or short | 1 M3 spacing marker at the west edge, no short or open | r11 | missed |
| DRC | no error beyond a stock block's | clean | r11 | met |
| LVS | clean | clean (metal traced to cell pins; asap7 has no deck) | r11 | met |
| power | recorded | 125.7 mW, 88.7 mW of it in the macros | r11 | estimate |
| detailed routing | within a session, well below 48 GB | 44 min on 12 threads, 39.7 GB at its peak (r07: 3 h 11 min, 42 GB) | r11 | met |

The run table and the records of each run are in `runs/`, and every miss
stands in `signoff/pending` with its figure and cause.

## Status

The design is not signed off. Its last whole sign-off, on r11's
database with r11's pending rows and `--record`, is SIGNOFF OPEN: 24
checks pass, and rtl, routing, slack, clocks and electrical are open, each
miss in `signoff/pending` with its figure and cause. `make signoff`'s own
run on the same database gave SIGNOFF FAIL with 20 passed, on the stale
pending rows of power, IR, LVS, parasitics and routing shorts, all met
now. What remains open on r11 is setup at SS aged (-88.4 ps), hold
(-5.7 ps), clk port skew, data slew, one router marker and the `rtl`
comparison, and among the own checks the clock slew at SS and FF, the
trunk layers and the aged slack. The scan shift through all 16 chains, the
four-state reset on the netlist and the cell check pass, and the clk and
aclk crossings meet hold at both ends of the window (+3.7 ps at FF).

Since r07 the flow has gained:
- trees built from `clk` and `aclk` alone, with one level of leaf buffers
  under each clock gate of more than 8 registers. The gated trees' 3,228
  buffers had crowded the spot west of the north bank row where r07's
  router markers and short lay; r11 routed there clean, and detailed
  routing took 44 minutes instead of 3 h 11 min (r09, r11);
- design and setup repair on global routes, inside the global router's
  incremental window (r09);
- r08's port register balance and clock slew repair, which took the
  clk port skew from 98.9 to 71.8 ps and the clock slew at TT from 56.9 to
  32.5 ps, and the scan port buffers named without brackets, so that power
  and IR ran (r11);
- an ECO stage on the routed database (`make eco`): design, setup and
  hold repair at SS aged and hold repair at FF fresh, each corner in a
  session of its own. On r11's routed database the repair read -64.5 ps
  and +3.0 ps where it started from -88.4 ps and -5.7 ps, but its route
  session does not complete yet, so the stage passes the routed database
  through unless `ECO=1` (r10, r11);
- the clock structure report (`make clock-structure-report`) and the
  hand-off views (`make views`).

r14 took the current RTL and synthesis through `make signoff`
(`runs/r14_new_synthesis.rst`). Its layout improved setup to -33.0 ps
(83 endpoints) and hold to -3.9 ps, but its final netlist is wrong: the
re-stitch of the scan chains by clock arrival after the tree
(`flow/scan_order.tcl`) left a net under the name of the `scan_out[2]`
port, the written netlist joined the two, 759 flops fell off chain 2, and
sign-off's gate-level simulation, `equiv` and `structure` failed. The
re-stitch now renames that net. r15 took r14's layout with the fix from
the tree stage through sign-off (`runs/r15_right_netlist.rst`): gate-level
simulation, `equiv`, `structure`, the scan shift through all 16 chains and
the `rtl` comparison pass. Its setup is -35.2 ps (93 endpoints), hold
-5.7 ps at SS and -1.15 ps at FF, and the router left a short to VDD at
the west edge after its bound of six passes. The causes read from r14 and
r15 (scan enable leaves, hold delay cells on the memory inputs, the scan
chains' ends among the port registers, and the router's bound) are fixed
in the flow since `d093e78`, which r16 runs.

After r11, and not yet through the flow with a right netlist:
- the tracker's `cap_gate`, `skid_gate` and queue gates take their
  enables from registers instead of the memory-link ports and the tag
  lookup (`rtl/gather_tracker.sv`); the function checks pass;
- register arrays are mapped to flip-flops before synthesis
  (`flow/synth_memories.tcl`), so that the `rtl` comparison pairs every
  register; on the synthesized database it passes with one point left to
  random runs;
- every link of the aclk balance chain is spread from the port to the
  aclk registers.

Closed:
- specification, interface, review table and reference model;
- RTL of every unit, with `LANES` = 3, frozen at `e04fc4e` but for the
  tracker's clock-gate enables;
- top-level testbench of 11 runs, coverage and mutants in CI;
- the bench's memory data depend on every address bit, and one or two wrong
  address bits change every byte of a line (the model's self-test in
  `make model-test`). The patterns run reads, for each address bit from 24
  to 47, two memory lines that differ only in that bit within one line, so
  a coalescer line compare that loses the bit fails the bench by its data.
  The sign-off's faults check keeps this for bit 40
  (`tests/faults/line_compare_bit40.patch`, passed in r11's sign-off); the same fault at each of bits
  24 to 47 was run once on the bench of this change and failed the patterns
  run every time, where the bench with the earlier image, which repeated
  every 2^24 bytes, passed all 24;
- the four-state reset simulation, in CI on the RTL and on the r11 netlist;
- the scan shift simulation through all 16 chains on the r11 netlist;
- the clk and aclk crossings' hold at both ends of the window (r11, R10);
- constraints for the `func` and `shift` modes, the long-life view, and the
  flow from synthesis to GDS, with `make signoff` and the project's own
  checks.

Open:
- setup at SS aged: the worst paths run from the six ungated `read_slot`
  registers to the 512 gated `fab_rsp_data` registers through a 143 ps
  hold buffer on a shared net, which hold repair after the tree placed
  under the fast role's derates (r11); then the `cap_gate` enables from
  the `mem_rsp_valid` port, fixed in the RTL after r11;
- hold: 5 endpoints at SS and 2 at FF miss by up to 5.7 ps (r11);
- the ECO stage's route session: on r11's routed database the detailed
  router broke connectivity on the changed nets to the banks' write pins
  and crashed, whether the guides came from a new global route or from
  the database (r11);
- data slew: 2,435 pins over 100 ps at SS, mostly loads of wire-bound nets
  (r11);
- clock slew at the inputs of macro clock buffers, gate clones and leaf
  buffers at SS and FF, and the trunks' layers (r11);
- clk port register skew at SS and TT (r11);
- one router marker at the west edge (r11);
- the `rtl` comparison until a whole run carries the array mapping;
- the placed cell count is about twice the 50,000 target even at the least
  `LANES`; the index unit, crossbar and coalescer hold 60% of the cells.

Weaknesses found so far and not yet covered by a test:
- three mutants survive because the ports cannot show them: extra reads
  of a tracker record macro and of the descriptor SRAM (chip enable held
  high) whose data is never used, and a change to the index unit's round
  start that only a fourth or later lane would see (`LANES` is 3);
- the four-state reset run covers both resets together from idle only;
  each reset alone and in mid-traffic is left to the bench;
- the scan shift simulation covers shift only, with no capture cycle;
- sign-off judges clock slew at the typical corner only, and the
  requirement is at SS: the project's own check reads SS and FF, so it
  finds more pins over than sign-off (r05: 157 at SS, against 8 at TT).

The design is one flat block, so the flat-timing script for a hierarchy
does not apply.

## Tools

The project needs the tools installed on the build machine: the sign-off
command `signoff` (the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts with the asap7 platform in `$FLOW_HOME`, OpenROAD,
Yosys with read_slang, Verilator, Icarus Verilog, KLayout, Python 3 and GNU
make.

## Sign-off

    make signoff

It builds the design from a clean checkout to GDS (`make final`) and runs
`signoff run signoff/gather.toml` (every check, both modes, slow and fast
corners) and the project's own checks on the final database, each after a
self-test on a damaged input: the scan shift simulation through every
chain, the four-state reset simulation on the final netlist, the clock slew
at every clock-tree pin, the trunk report, the aged slack report and the
SLVT share, outline and starting utilization. Only SIGNOFF PASS from the
sign-off command is signed off.

In r07, from a clean checkout on 8 threads, the whole `make signoff` took
4 h 45 min: synthesis to global route 51 minutes, detailed routing 3 h 11
min on 12 threads (42 GB at its peak), the final stage 5 minutes, the
sign-off command 21 minutes with `-j 8` and the own checks 15 minutes. In
r11, with the gated trees gone, the clock tree took 12 minutes, global
route 19 and detailed routing 44 on 12 threads (39.7 GB at its peak); the
sign-off command took 25 minutes and the own checks about 16. Detailed
routing needs about 40 GB of memory, so nothing else large should run
beside it on a 48 GB machine.

The ECO stage runs between detailed routing and fill. With `ECO=1` it
repairs the routed database in three OpenROAD sessions (SS aged, FF fresh,
reroute); its route session does not complete yet (r11), so by default the
stage passes the routed database through.

## Hand-off views

    make views

It writes the views of the final database into `build/gather/views/`
and checks them. Every view comes from `FINAL_DB` (`build/gather/final.odb`)
and the GDS from `FINAL_GDS`, so an ECO stage that replaces the final
database sets those two variables. `make write-views` writes and checks the
views without rebuilding the flow stages.

| view | files | written by |
|---|---|---|
| layout | `gather.gds` | copy of the final GDS |
| abstract | `gather.lef` | `write_abstract_lef`, with its obstructions replaced |
| timing models, functional mode | `gather_SS_aged.lib`, `gather_FF_fresh.lib` | `write_timing_model` |
| netlists | `gather.v`, `gather.pg.v` (with VDD and VSS) | `write_verilog` |
| parasitics | `gather_max.spef`, `gather_nom.spef`, `gather_min.spef` | OpenRCX |
| constraints | `gather_func_slow.sdc`, `gather_func_fast.sdc`, `gather_shift_slow.sdc`, `gather_shift_fast.sdc` | `write_sdc` |
| long-life view | `longlife/` | copy of `build/longlife` |

- The abstract keeps the tool's pins: signals on M4 and M6 at the east and
  west edges and on M5 at the north and south edges, and VDD and VSS on the
  M9 straps. The tool's own obstructions are either every drawn shape,
  implant layers included, or the whole die on every layer, M9 over the
  power pins included. We replace them with the whole die on M1 to M8,
  pulled back from each edge where a layer has pins by the pin depth and
  the layer's spacing. M8 holds the block's power mesh, so it is
  obstructed too.
- Each timing model is written in a session of its own with only its
  corner's long-life Liberty, the SPEF and the resolved functional SDC of
  its role. The driving cell is removed from `clk` and `aclk` first,
  because `write_timing_model` would add it to every arc. The supply
  ports, which the tool writes as plain inputs, become `pg_pin` groups.
- The kit has one set of extraction rules, so the max, nom and min SPEF
  files are one extraction under three names, as in sign-off. No scaled
  corner is made.
- Each SDC is the mode's committed SDC read for one corner role and written
  back by `write_sdc`, so the derates of that role and the port budgets
  are plain commands, with no environment variable or sourced file. The
  slow role is SS aged (setup and hold) and the fast role FF fresh (hold).
  Port delays count from a register clock pin near the mean clock arrival
  (`-reference_pin`), so the SDC loads on the linked netlist, not on the
  timing model. On r07's database, `gather.v` with `gather_func_slow.sdc`
  and `gather_max.spef` loads in OpenSTA with no SDC or SPEF warning and
  gives sign-off's slack at SS (setup -85.3 ps, hold -10.5 ps).
- The long-life view is derived from the installed kit at build time. An
  integrator can derive it again with `make longlife`, or with
  `python3 flow/longlife.py --out DIR`, which reads the kit's NLDM
  Liberty under `$FLOW_HOME/platforms/asap7/lib/NLDM`.

`flow/check_views.py` holds the folder to this list after a self-test on
damaged copies of every view. It compares the LEF's size and pins with the
database, reads the LEF, both Liberty files and every SDC in OpenROAD,
checks that the fast model has the shorter clock insertion, and reads the
GDS, netlist and SPEF headers. On r07's database `make write-views` took
9 minutes on 4 threads, about 70 seconds for each of the seven OpenROAD
sessions, and wrote 565 MB, most of it the GDS and the SPEF.

## Test command

    make test

It runs the model's self-test, `signoff run signoff/gather.toml --only
lock,design,bench,coverage,mutants`, the flow through placement (failing on
an unconstrained endpoint, a constraint that matches nothing, an illegal
macro or an unconnected supply), `signoff run --early` on the placed
database, the floorplan and scan check, and the four-state reset
simulation on the RTL after its self-test. It took 22.7 minutes on 8
threads in a clean clone of `2c5b9d9`. `.ci/run` installs what it needs
and calls it.
