# gather

`gather` is the strided shadow-aperture gather unit of a many-core SoC's
memory-side controller. Cores read 64-byte lines of a shadow window, and each
line maps, through one of 64 descriptors, onto up to 64 strided elements in
memory. The unit walks the descriptor's nested loops, merges elements that
share a memory line into one fetch, places the returned bytes into an
assembly buffer and returns the finished line. It is hardened flat on ASAP7
at 1.1 GHz (SS, 0.63 V, 100 C, long-life view) with 11 SRAM macros.

![Final layout of run r28, the current RTL, cells coloured by unit](runs/r28_final.png)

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

Figures are from run r28 (`runs/r28_gate_enable.rst`), the layout of
the current RTL, unless the row says otherwise: `make final` from
synthesis on `7896025`, then `make signoff CHECK_VARIANT=base
SIGNOFF_ARGS=--record` on its final database with the checkout at
`5eb1fbf` (that commit changes only run records), and the faults check
again on `a1c550c`. It is not signed off (SIGNOFF FAIL: slack, clocks,
electrical, and faults, which `a1c550c` mends). The trunk ECO was not
applied to it (below, Status). The SRAM macros have a typical-only view, so
power, IR drop and every timing figure that crosses a macro are
estimates.

| target | limit | measured | run | status |
|---|---|---|---|---|
| clock | 1.1 GHz (909 ps) at SS aged | setup WNS -46.2 ps, TNS -1.89 ns, 50 endpoints (48 from `mem_req_ready` to the tracker's `mem_req` registers, 2 assembly slot counters at -0.6 and -0.1 ps); +70.0 ps at TT, +113.3 ps at FF | r28 | missed |
| hold at FF and SS | no violation | +4.8 ps (SS aged), +4.9 ps (FF), +11.4 ps (TT) | r28 | met |
| lines in steady state | at most 8 cycles | 8.0 (`+test=workload`, `LANES` = 3); 8.0, 16.0 and 64.0 for 8, 16 and 64 scattered elements at `LANES` = 6 (`make lanes-check` in a CI dry run on `5b48112`, memory latency 1, 20 and 48) | r28 sign-off | met |
| line return | at most 9 cycles | 9 (`+test=latency`) | r28 sign-off | met |
| placed cells | about 50,000 | 93,050 without buffers and ties (sign-off's size check; 125,478 placed), at `LANES` = 3 | r28 | missed |
| SLVT share | at most 25% | 20.5% of cells, 16.9% of cell area | r28 | met |
| density by half (R5) | south fuller than north | 56.8% south, 42.2% north | r07 placement | met |
| coverage | 90% of lines and branches | 99.4% and 99.0% | r28 sign-off | met |
| mutants | at least 85% ('all'), 70% ('control') | 90% and 90% | r28 sign-off | met |
| clock slew | at most 50 ps at every clock pin | 30.0 ps at TT (sign-off); own check: 7 pins over at SS (worst 57.0 ps, a leaf buffer input of the root tree), FF within (49.2 ps) | r28 | missed |
| port register skew | within 45.5 ps of the mean | clk at SS: `u_clk_reset_sync/stage_last` 53.6 ps early, the only one of 1,197 over; 33.0 ps at TT, 22.2 ps at FF; aclk 63.2 ps of 90.9 at SS | r28 | missed |
| data slew | at most 100 ps | `mem_req_addr[17]` output at 100.2 ps at SS, the only pin over; TT and FF within | r28 | missed |
| clock trunks on M6 and M7 | every trunk run | over all 1,085 trunk nets of the rule: 1,481 problems, 1,057 runs over the 0.5 um stub limit (891 long escapes at a pin, 166 runs away from pins), 908 of them on the clock gate nets; port chains clean. No trunk ECO database of r28 was judged | r28 | missed |
| static IR drop | at most 3% per rail | 1.11% VDD, 1.24% VSS | r28 | met (estimate) |
| routing | no router violation, open or short | detailed route clean; the ECO stage's reroutes clean; sign-off's routing check passes | r28 | met |
| DRC | no error beyond a stock block's | clean | r28 | met |
| LVS | clean | clean (metal traced to cell pins; asap7 has no deck) | r28 | met |
| power | recorded | 126.2 mW | r28 | estimate |
| detailed routing | within a session, well below 48 GB | route stage 1 h 36 min on 12 threads, 39.9 GB at its peak; ECO stage's routers 1 h 25 min and 1 h 39 min, 38.9 GB | r28 | met |

The run table and the records of each run are in `runs/`, and every miss
stands in `signoff/pending` with its figure and cause.

## Status

The block is not signed off. The layout of the current RTL, run r28
(`runs/r28_gate_enable.rst`), fails sign-off on setup at SS (-46.2 ps),
the clk port register skew at SS (53.6 ps), one output's slew at SS
(100.2 ps) and, in that run, the faults check, whose stop on a fault
patch's missing opening lines `a1c550c` mends (the check passes, 4 of 4,
on `a1c550c`). Of the own checks, the scan shift, the four-state reset
on the netlist and the cells check pass; the clock slew at SS, the trunk
report and the aged slack report (by its SS setup) fail. Every miss
stands in `signoff/pending` with its figure. `runs/signoff.csv` comes
from r28's --record run. The block is accepted only when it signs off on
the long-life view with both of its reports clean.

The setup miss is one path group: the tracker's `mem_req` registers
reached from `mem_req_ready`. The ECO stage's second round put a hold
buffer on the port's net ahead of every load, for -3.5 ps of hold at one
register, and cost the other paths about 30 ps; the registers' clock is
66 ps earlier than the register that the port budget counts from. Timed
without routing, moving the hold buffers onto that register's own branch
gives -8.4 ps, and a later clock for the two `out_gate` gates as well
gives +6.9 ps but opens -14.6 ps of SS hold on `mem_req_tag`. The ECO
patch stage (below, under Sign-off) makes these repairs and mends the
clk port register skew and the output slew at their causes, and the ECO
stage's rounds no longer put hold buffers on input port nets (`555de49`).
No run has yet taken the patch stage to its end, so no database, figure
or sign-off of it exists: r28 is the last finished layout, and its
figures stand in the table above and in `signoff/pending`. In r31
(`runs/r31_patch.rst`), on the routed database with `ECO=0`, the
patch's SS session stopped before the route with `FLW 149`: the global
router's incremental mode left 329 changed nets with a pin outside their
guides. Its setup repair had ended at -49.5 ps on the `mem_req_ready`
paths, in the repair view's scaled estimates. The patch now takes the
rounds' guides session and a route of the whole block instead, which no
run has yet reached. On the same routed database the ECO stage's first
round reached -40.7 ps in that view and -20.4 ps extracted after its
reroute, so the buffer after the `out_gate` gates cost those paths about
9 ps in the repair view.

The RTL has changed since release 1.0 (`6d4b90c`):
- the assembly buffer returns complete lines by rotating priority, so a
  complete line leaves after at most 63 other lines;
- the tracker judges a memory response against the fetches that the
  memory controller had taken at the edge that accepted it, so a repeated
  response is dropped even while its tag's next fetch waits to be taken;
- the coalescer counts the fetch port's entry as free in the cycle in
  which the tracker takes it, so `LANES` = 6 keeps one fetch a cycle;
- the tracker's `mem_req` output register gate no longer takes its
  enable from the `mem_req_ready` port, which selects load or hold at the
  registers' inputs instead (`7896025`, a timing fix found in r27).

The trunk net rule is one file, `flow/clock_trunk.tcl` (`a26b983`),
which the trunk report, the route stages, the trunk ECO and the hand-off
view share. It takes in the nets from each clock gate to its leaf buffers
and the tree nets that drive only clock gates. Over its 1,085 nets, r28's
final database has 1,481 problems in the trunk report, 1,057 runs over
the stub limit, 908 of them on the clock gate nets.

The trunk ECO (`make trunk`, below under Sign-off) is a metal-only change
of the final database. On r28's final database its trunk route took the
1,085 nets to 0 violations in 59 min on 12 threads, and its first repair
pass (the whole block) had 3,864 violations after its first pass when it
was stopped, 1 h 1 min in, for want of session time; so `make signoff`
ran with `CHECK_VARIANT=base`. On release 1.0's database, over the 171
main tree nets of the earlier rule, the ECO left 21 problems in r24
(`runs/r24_trunk_eco.rst`), whose database failed sign-off's routing,
drc and electrical checks, and with the two repair passes of r25
(`runs/r25_trunk_repair.rst`) 40 problems in trial t25c. No recorded
run has taken the ECO through sign-off, so the `gather_trunk` routing
row stays in `signoff/pending`.

Release 1.0 is commit `f34cf88`, run r22 (`runs/r22_release.rst`), a
layout of the RTL before `6d4b90c`: `make signoff SIGNOFF_ARGS=--record`
on it gave SIGNOFF PASS, 29 checks passed, and the release run SIGNOFF
PASS, 30 checks passed, with the trunk report failing (245 problems over
the 171 main tree nets). `doc/integration.rst` describes that release.

Closed:
- specification, interface, review table and reference model;
- RTL of every unit, with `LANES` = 3, frozen at `e04fc4e` but for the
  tracker's clock-gate enables, changed after r11 with r07's timing report
  as their reason, the three mends of `6d4b90c` and the `mem_req` gate
  enable of `7896025` (`git log rtl/`);
- top-level testbench of 12 runs, coverage and mutants in CI; its
  `ordering` run holds the tests of the three mends of `6d4b90c` (line
  return bound, repeats beside a tag's next fetch, scattered-line rates),
  and `make lanes-check` runs it and the workload at `LANES` = 6;
- the bench's memory data depend on every address bit, and one or two wrong
  address bits change every byte of a line (the model's self-test in
  `make model-test`). The patterns run reads, for each address bit from 24
  to 47, two memory lines that differ only in that bit within one line, so
  a coalescer line compare that loses the bit fails the bench by its data.
  The sign-off's faults check keeps this for bit 40
  (`tests/faults/line_compare_bit40.patch`, passed in r22's sign-off and in
  r28's faults check on `a1c550c`); the
  same fault at each of bits 24 to 47 was run once on the bench of this
  change and failed the patterns run every time, where the bench with the
  earlier image, which repeated every 2^24 bytes, passed all 24;
- register arrays mapped to flip-flops before synthesis
  (`flow/synth_memories.tcl`), so that the `rtl` comparison pairs every
  register (r15, r16);
- the four-state reset simulation, in CI on the RTL and on the r22 and
  r28 netlists;
- the scan shift simulation through all 16 chains on the r22 and r28
  netlists;
- on release 1.0's layout (r22), of the RTL before `6d4b90c`: setup at SS
  aged, hold at every corner, routing, LVS and DRC, every data pin's slew,
  port register skew at every corner, clock slew at SS, TT and FF, the
  aged slack report in both modes with the clk and aclk crossings' hold
  at both ends of the window (R10), and the hand-off views;
- constraints for the `func` and `shift` modes, the long-life view, and the
  flow from synthesis to GDS, with `make signoff` and the project's own
  checks.

Open:
- a layout of the current RTL signed off: r28 misses setup at SS
  (-46.2 ps, the `mem_req_ready` paths), the clk port register skew at
  SS (53.6 ps), one output's slew at SS (100.2 ps) and the clock slew at
  SS (7 pins, worst 57.0 ps), each with its row in `signoff/pending`;
- the trunk layers: over all 1,085 nets of the trunk rule, r28's final
  database has 1,481 problems, 1,057 runs over the 0.5 um stub limit.
  Four attempts have missed them: the clock layer range for the trunk
  nets (r05 to r07), the gated subtrees routed as signals (r11), the
  trunk guides lifted to M6 and M7 outside the pin cells (r16; in r28
  over the rule's nets, 865 boxes of 91 nets at global route), and the
  metal-only ECO (on release 1.0's 171 main tree nets: r24, 21 problems;
  with the repair of r25, 40 problems in trial t25c, 31 over the limit).
  On r28 the ECO's trunk route was clean, and its repair passes were not
  finished. The row stays in `signoff/pending` with its figure;
- the flow repeats through the clock tree stage with address-space layout
  randomisation off, and the global route stage's databases agree in
  every object read but not as files (r23); whether the detailed router
  repeats from them was not tested, and release 1.0's database, built
  with the randomisation on, cannot be built again bit for bit. No
  `make signoff CHECK_VARIANT=trunk` from a clean checkout has been run
  (one would not fit in one 8 h session: r28's stages to the final
  database took about 7 h 55 min, and the trunk ECO over the rule's
  1,085 nets 59 min for its route, before two repair passes of the whole
  block, the first of which had not ended after 1 h);
- the trunk ECO's database with the repair has passed sign-off's frozen,
  slack, electrical, clocks and drc checks in trial t25c; its routing
  check has not been run, and no whole sign-off run has judged it.
  `signoff/pending` keeps r24's routing row under `gather_trunk` until
  one does;
- on a database rebuilt from a clean checkout, the repair's first pass
  stopped with `DRT-1231` (a scan enable pin without an access point in
  the router's pin access, r25, last section). `1ec9d3b` answers it, and
  no recorded run has gone through the trunk-repair stage since;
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
Yosys with read_slang, Verilator, Icarus Verilog, KLayout, Python 3, GNU
make and `setarch` from util-linux.

## Sign-off

    make signoff

It builds the design from a clean checkout to GDS (`make final`), applies
the metal-only trunk ECO to the final database (`make trunk`, below), and
runs `signoff run signoff/gather_trunk.toml` (every check, both modes,
slow and fast corners, with the ECO's netlist, clock tree, cells, pins
and outline held to the final database's) and the project's own checks
on the ECO's database, the one handed over, each after a self-test on a
damaged input: the scan shift simulation through every
chain, the four-state reset simulation on the final netlist, the clock
slew at every clock-tree pin, the trunk report, the aged slack report
and the SLVT share, outline and starting utilization. Only SIGNOFF PASS
from the sign-off command is signed off. The databases are built once,
and the steps take them as they stand, so a change to the checkout while
they run does not start a stage again.

`make signoff CHECK_VARIANT=base` runs `signoff run signoff/gather.toml`
and the own checks on the flow's final database instead, without the
trunk ECO.

Each own check writes its reports to
`build/gather/checks/VARIANT-DIGEST/`, where DIGEST is the first 12 hex
digits of the SHA-256 of the database that it read, so a run on another
database cannot overwrite them.

Every build stage runs at a thread count that the Makefile fixes: 8, and
12 for the detailed router, as release 1.0 was built. `NUM_CORES` sets
only the threads of the checks, the sign-off command and the views.
Each stage runs with address-space layout randomisation off (`setarch
-R`, from util-linux): with it on, two builds from the same inputs parted
at the clock tree stage (run r23).

In r19, on 8 threads in a clean clone, synthesis took 4 minutes,
floorplan 1 and placement with its check 12. In r21 the clock tree took
13 minutes, global route with its repairs 43, detailed routing 48 on 12
threads (39.1 GB at its peak), the ECO stage's two rounds 1 h 58 min
(each about 10 minutes of repair and guides and 45 of detailed routing,
38.2 GB), the final stage 7, sign-off 52 and the own checks about 22.
In r22 the ECO stage took 2 h 9 min (routers 48 and 45 min, 38.8 GB at
the peak), the final stage 8 minutes, sign-off 54 and the own checks 20.
In r28 (the current RTL, 8 threads but for the routers' 12) synthesis
and floorplan took 4 minutes, placement 15, the clock tree 24, global
route with its repairs 1 h 31 min, detailed routing 1 h 36 min (39.9 GB
at the peak), the ECO stage 3 h 55 min (routers 1 h 25 min and 1 h 39
min), the final stage 10, the trunk ECO's trunk route 59, sign-off with
`CHECK_VARIANT=base` about 1 h 34 min (its routing check ended last, 93 minutes in) and
the own checks about 27.
Detailed routing needs about 40 GB of memory, and sign-off's routing
check about 12 GB, so nothing else large should run beside either on a
48 GB machine.

The ECO stage runs between detailed routing and fill (`ECO=0` passes the
routed database through). It repairs the routed database in two OpenROAD
sessions, each with one corner under its own role's derates: design,
setup with a 10 ps margin, port register skew, clock drivers and hold at
SS aged, then hold at FF fresh. In the SS session every net that repair
makes or changes is estimated with 1.3 times the wire resistance and
capacitance (`ECO_ESTIMATE_SCALE`), and every other net keeps its
extracted parasitics. A third session removes every wire and
gives new guides only to the nets that repair made or moved out of their
guides and to wire-bound slew nets; every other net gets its old guides
back. A fourth session routes the block in detail. `ECO_ROUNDS` (2) rounds
run, each on the last one's routed database and each a stage with its own
stamp (`eco-round1`, `eco-round2`), so that a run stopped after a round
starts again from the next.

The ECO patch stage (`make patch`, `flow/eco_patch.tcl`) runs between
the ECO stage and the final stage, on the last round's database (the
routed database with `ECO=0`); `ECO_PATCH=0` passes that database
through. Its SS session, at SS aged under the slow role, first makes four
repairs that the rounds do not: it takes the hold buffers off the net of
each input port that reaches more than one endpoint and whose worst
setup slack is negative, through the resizer's buffer removal, and sets
every input port's net dont_touch, so that hold repair buffers the
branch that misses; it puts a buffer
(`BUFx6f`) after each clock gate of the tracker's `mem_req` output
register, whose registers were clocked 66 ps before the register that
the port budgets count from in r28; it gives a port register that is
early by more than the limit less the skew margin and reaches over 100
endpoints, such as the reset synchroniser's last stage, a clock buffer
while its setup slack allows; and it makes each output buffer whose port
is within the slew margin of 100 ps one size larger. It then runs the
rounds' own repairs: design, setup, port register skew, clock drivers and
hold at SS, and hold at FF fresh in the FF session. Every other cell
keeps its place. Then, as in a round, the guides session removes every
wire and gives new guides to the changed nets whose old guides do not
reach their pins, and a fourth session routes the block in detail; the
stage fails if a net is left without a wire or the router leaves a
violation. Fill and the flow's route reports follow.

`make final` runs these stages in order, each with a stamp of its
inputs' content: `longlife`, `synth`, `floorplan`, `place` (with
`place-check`), `cts`, `grt`, `route`, `eco-round1` and `eco-round2`,
`eco`, `patch` and `final`. From synthesis to the final database they
take longer than one 8 h session (r28's stages before the patch stage
took about 7 h 55 min), so a run that is stopped starts again from the
first stage whose stamp is missing or whose inputs changed.

Before hold repair, each repair session prints a line labelled "before
hold repair, plain estimates". In the slow session that is what it says:
the nets that repair changed are estimated again with the plain wire
values. The fast session scales no estimate, so it estimates nothing
again there, and its line gives the fast view before its hold repair:
extracted parasitics for the nets that neither session changed, and
plain estimates for the rest. The label stays as it is in `flow/eco_repair.tcl`, since that
script is an input of the stage that built release 1.0's database.

The trunk ECO (`make trunk`, `eco/trunk_eco.py`) is a metal-only change
of the flow's final database, as a block owner makes one after a
release. It keeps every cell where it is. The trunk nets of `flow/clock_trunk.tcl` lose their
wires and are routed first and alone, on their guides in the final database,
in a DEF scratch session where every other net is held as special wires
and M2 to M5 are blocked but for a small window at each trunk pin, so
that a trunk leaves M6 and M7 only to climb to its pins. The new trunk
wires then go into the final database, where every other net keeps its
wire, and the detailed router repairs the whole block in two passes:
first with the trunks' wires marked FIXED, so that it moves the signal
wires that the new climbs cut, then with them ROUTED, since it does not
apply corner spacing against a FIXED wire (run r25). The flow's final
report and GDS steps run on the result in a variant of its own
(`build/gather/results/asap7/gather/trunk`). `eco/trunk_read.py` reads
what holds each pin's straight climb to M6 in a routed database and
classes the failing runs of a trunk report by it.

## Hand-off views

    make views

It writes the views of the final database into `build/gather/views/` and
checks them. Every view comes from `FINAL_DB` and the GDS from
`FINAL_GDS`, which `CHECK_VARIANT` sets (`trunk`, the default, for the trunk
ECO's database, `build/gather/trunk_final.odb`, and its GDS, or `base`
for the flow's final database). `make write-views` writes and checks the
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
  power pins included. The flow replaces them with the whole die on M1 to M8,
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
sessions, and wrote 565 MB, most of it the GDS and the SPEF. On r19's
database it took 8 min 33 s and 560 MB, and all 15 views passed. On
r22's, the release database, it took 10 min 14 s on 4 threads beside
the own checks and the release run, wrote 560 MB, and all 15 views
passed.

## Test command

    make test

It runs the model's self-test, `signoff run signoff/gather.toml --only
lock,design,bench,coverage,mutants`, the flow through placement (failing on
an unconstrained endpoint, a constraint that matches nothing, an illegal
macro or an unconnected supply), `signoff run --early` on the placed
database, the floorplan and scan check, and the four-state reset
simulation on the RTL after its self-test, and `make lanes-check` (the
bench's `ordering` and `workload` runs on a copy of the RTL with `LANES` =
6). After the long-life view, the placement chain (the floorplan check,
then the early sign-off) runs beside the other four, each step into `build/test/STEP.log`, and the
logs are printed in order at the end. It took 37 min 25 s on a clean
clone of `5b48112` at nice 10 with the machine otherwise idle (6 passed),
and before `make lanes-check` joined it, 16 min 32 s on a clean
clone of `3b012c8` (beside a views run), 19 min 10 s on one of `7be0304`
(beside a detailed router run) and 18 min 43 s on one of `f4f99fd` (at
the lowest priority, beside a detailed router run; 5 passed), run as
`.ci/run` with no HOME and only PATH and the flow's variables set; 30.3
minutes before, with the steps one after another. `.ci/run` installs what it needs
and calls it.
