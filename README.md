# gather

`gather` is the strided shadow-aperture gather unit of a many-core SoC's
memory-side controller. Cores read 64-byte lines of a shadow window, and each
line maps, through one of 64 descriptors, onto up to 64 strided elements in
memory. The unit walks the descriptor's nested loops, merges elements that
share a memory line into one fetch, places the returned bytes into an
assembly buffer and returns the finished line. It is hardened flat on ASAP7
at 1.1 GHz (SS, 0.63 V, 100 C, long-life view) with 11 SRAM macros.

![Final layout, cells coloured by unit (run r16)](runs/r16_final.png)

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

Figures are from run r16 unless the row says otherwise: one `make
signoff` from synthesis on `6c4a134` in a clean build folder
(`runs/r16_causes_fixed.rst`). The SRAM macros have a typical-only view,
so power, IR drop and every timing figure that crosses a macro are
estimates.

| target | limit | measured | run | status |
|---|---|---|---|---|
| clock | 1.1 GHz (909 ps) at SS aged | setup WNS -27.8 ps, TNS -0.44 ns (64 endpoints) | r16 | missed |
| hold at FF and SS | no violation | +3.1 ps (FF), +8.7 ps (SS aged), +14.8 ps (TT) | r16 | met |
| lines in steady state | at most 8 cycles | 8.0 (`+test=workload`) | r16 sign-off | met |
| line return | at most 9 cycles | 9 (`+test=latency`) | r16 sign-off | met |
| placed cells | about 50,000 | 92,586 without buffers and ties (sign-off's size check), at `LANES` = 3 | r16 | missed |
| SLVT share | at most 25% | 19.2% of cells, 15.9% of cell area | r16 | met |
| density by half (R5) | south fuller than north | 56.8% south, 42.2% north | r07 placement | met |
| coverage | 90% of lines and branches | 99.4% and 98.9% | r16 sign-off | met |
| mutants | at least 85% ('all'), 70% ('control') | 90% and 90% | r16 sign-off | met |
| clock slew | at most 50 ps at every clock pin | TT met (sign-off); own check at SS: 1 pin over, `u_xbar/bc_gate/u_icg_clone_9/CLK` at 50.1 ps; FF met | r16 | missed at SS |
| port register skew | within 45.5 ps of the mean | 58.6 ps at SS, 1 of 1,194 clk port registers over (`u_tracker/memerr_pulse`); TT, FF and aclk met | r16 | missed |
| data slew | at most 100 ps | 2 pins over at SS (worst 104.6 ps); TT and FF met | r16 | missed |
| clock trunks on M6 and M7 | every trunk run | 151 runs over the stub limit on tree buffer nets (110 long escapes at a pin, 41 runs away from pins; r15: 283); aclk chain and port chains clean | r16 | missed |
| static IR drop | at most 3% per rail | 1.11% VDD (7.8 mV), 1.11% VSS | r16 | met (estimate) |
| routing | no router violation, open or short | clean after 9 detailed passes | r16 | met |
| DRC | no error beyond a stock block's | clean | r16 | met |
| LVS | clean | clean (metal traced to cell pins; asap7 has no deck) | r16 | met |
| power | recorded | 126.1 mW | r16 | estimate |
| detailed routing | within a session, well below 48 GB | 44 min 53 s on 12 threads, 39.8 GB at its peak | r16 | met |

The run table and the records of each run are in `runs/`, and every miss
stands in `signoff/pending` with its figure and cause.

## Status

The design is not signed off. Its last whole run, r16 (`make signoff` on
`6c4a134`), gives SIGNOFF OPEN with r16's pending rows and `--record`
(SIGNOFF OPEN, 26 checks passed; `runs/signoff.csv` comes from that
run). Open at SS aged are setup (-27.8 ps on 64 endpoints), one
clk port register (`u_tracker/memerr_pulse`, 58.6 ps early against
45.5 ps) and two pins' slew, each in `signoff/pending` with its figure
and cause. Routing, LVS, DRC, hold at every corner, the `rtl` comparison,
gate-level simulation, power and IR pass. Among the own checks the scan
shift through all 16 chains, the four-state reset on the netlist and the
cell check pass; the clock slew at SS (one pin at 50.1 ps), the trunk
layers (151 runs over the stub limit) and the aged slack (setup in the
functional mode at SS) fail.

r14 and r15 (`runs/r14_new_synthesis.rst`, `runs/r15_right_netlist.rst`)
took the current RTL and synthesis through sign-off. r14's final netlist
was wrong: the re-stitch of the scan chains by clock arrival after the tree
(`flow/scan_order.tcl`) left a net under the name of the `scan_out[2]`
port, the written netlist joined the two, and gate-level simulation,
`equiv` and `structure` failed. The re-stitch now renames that net, and
r15 passed all three, the scan shift and the `rtl` comparison. r16 then
fixed the causes read from r14 and r15:
- the scan enable tree, whose leaves of up to 40 flops and die-long upper
  nets held about 2,000 of the 2,519 pins over the slew limit, now has
  leaves of at most 28 pins, repeaters every 40 um and a port buffer;
- the scan chains' ends, which are port registers in the functional mode
  and sat at the tree's extremes (all 14 clk port registers over the
  skew limit at SS), now sit next to the port registers' mean arrival;
- design repair after global routing aims 25% under the slew limit and
  runs again after hold repair, and that hold repair uses plain buffers
  with a 10 ps margin, since its delay cells (HB4xp67, 135 ps at SS) had
  overshot misses of a few ps at FF on 30 memory inputs;
- the detailed router runs up to pass 20 instead of 6, and cleared its
  last markers at pass 9;
- the clock trunk guides are lifted to M6 and M7 after global routing, and
  the clock gate ladder goes on to ICGx8DC.

The worst setup paths left start at `u_assembly/read_slot[0]`, behind a
BUFx2 that the global-route stage's hold repair put on the net shared with
the setup path. That repair runs under the fast role's derates with both
corners loaded, which read SS setup about 6% of the launch path better
than sign-off; the tree stage's hold repair still frees the HB4xp67 delay
cells (114 ps on `mem_req_ready` to `mem_req_valid`).

Closed:
- specification, interface, review table and reference model;
- RTL of every unit, with `LANES` = 3, frozen at `e04fc4e` but for the
  tracker's clock-gate enables, changed after r11 with r07's timing report
  as their reason (`git log rtl/`);
- top-level testbench of 11 runs, coverage and mutants in CI;
- the bench's memory data depend on every address bit, and one or two wrong
  address bits change every byte of a line (the model's self-test in
  `make model-test`). The patterns run reads, for each address bit from 24
  to 47, two memory lines that differ only in that bit within one line, so
  a coalescer line compare that loses the bit fails the bench by its data.
  The sign-off's faults check keeps this for bit 40
  (`tests/faults/line_compare_bit40.patch`, passed in r16's sign-off); the
  same fault at each of bits 24 to 47 was run once on the bench of this
  change and failed the patterns run every time, where the bench with the
  earlier image, which repeated every 2^24 bytes, passed all 24;
- register arrays mapped to flip-flops before synthesis
  (`flow/synth_memories.tcl`), so that the `rtl` comparison pairs every
  register (r15, r16);
- the four-state reset simulation, in CI on the RTL and on the r16 netlist;
- the scan shift simulation through all 16 chains on the r16 netlist;
- routing, LVS and hold at every corner (r16);
- the clk and aclk crossings' hold at both ends of the window (R10);
- constraints for the `func` and `shift` modes, the long-life view, and the
  flow from synthesis to GDS, with `make signoff` and the project's own
  checks.

Open:
- setup at SS aged (-27.8 ps, 64 endpoints, r16): hold buffers on nets
  that setup paths share, placed under the fast role's derates, and the
  bank write paths (R8);
- one clk port register at SS and two pins' slew at SS (r16);
- among the own checks, the clock slew at SS (one pin at 50.1 ps), the
  trunk layers (151 runs over the stub limit, most of them escapes longer
  than 0.5 um within a pin's global-route cell) and the aged slack (the
  setup miss above) (r16);
- the ECO stage: rerouting only the changed nets among finished routes
  crashed the detailed router on r11. The route session now routes the
  whole block again and completes (r17), but its new global route undoes
  the global-route stage's slew repair: on r16's database the repair
  sessions closed setup and slew in their own view, and after the reroute
  sign-off read setup -33.0 ps on 22 endpoints, 100 slew pins at SS and
  2 clk port registers over (`runs/r17_eco_reroute.rst`). `make` passes the routed database through
  unless `ECO=1`;
- the placed cell count is about twice the 50,000 target even at the least
  `LANES`; the index unit, crossbar and coalescer hold 60% of the cells.

Weaknesses found so far and not yet covered by a test:
- four mutants survive because the ports cannot show them: extra reads
  of a tracker record macro and of the descriptor SRAM (chip enable held
  high) whose data is never used, a change to the index unit's round
  start that only a fourth or later lane would see (`LANES` is 3), and a
  slot status (`status_bits` in the assembly unit) that loads the status
  of every emission instead of only an error status. That one differs
  only when an OKAY emission follows a DESC or RANGE emission on the same
  open slot. No traffic does this, because every group of a line carries
  the line's status, a DESC or RANGE line has exactly one group, and the
  status is cleared when the slot opens again. The sign-off proof of
  equivalence runs out of time on it;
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

In r16, from synthesis in a clean build folder on 8 threads, the whole
`make signoff` took 2 h 45 min: synthesis 4 minutes, floorplan 1,
placement and its checks 14, the clock tree 14, global route with its
repairs 41, detailed routing 45 on 12 threads (39.8 GB at its peak), the
final stage 6, the sign-off command 21 minutes with `-j 8` and the own
checks 14. Detailed routing needs about 40 GB of memory, so nothing
else large should run beside it on a 48 GB machine.

The ECO stage runs between detailed routing and fill. With `ECO=1` it
repairs the routed database in three OpenROAD sessions (SS aged, FF fresh,
reroute of the whole block). It took 53 minutes on r16's database (r17),
but the reroute undid the global-route stage's slew repair, so by default
the stage passes the routed database through.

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
sessions, and wrote 565 MB, most of it the GDS and the SPEF. On r16's
database it took 9 minutes and 559 MB, and every view passed.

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
