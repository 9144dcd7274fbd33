r31: the ECO patch stage on the routed database
===============================================

The build folder of every earlier run was gone at the start of this
run's session, so the flow ran from synthesis: ``make route`` on
``b5f3f1b`` in a clone of the checkout, then ``make final ECO=0`` on
``6b8ea0a``, which kept every stage to detailed routing by its content
stamp (the commits between change only the ECO scripts and the README).

Stages to the routed database
-----------------------------

=========================  ===================  =========================
stage                      wall time            figure
=========================  ===================  =========================
synthesis and floorplan    9 min
placement and its check    23 min
clock tree                 28 min
global route               1 h 21 min           setup -81.2 ps before
                                                repair, -39.1 ps after,
                                                TNS -6.9 ns, hold
                                                -21.2 ps; 348 hold
                                                buffers; 0 overflow
detailed route             1 h 53 min (router   885,296 um of wire,
                           1 h 39 min)          39.8 GB at the peak,
                                                0 violations
=========================  ===================  =========================

The global-route figures, the hold buffer count and the wire length are
r28's to the digit: from the same RTL and scripts the flow repeated
r28's stages (``make route`` from a clean build folder, 8 threads and
12 for the router). The routed database read before any ECO repair is
therefore r28's (setup -43.1 ps, TNS -9.1 ns, hold -13.6 ps on the ECO
stage's SS extraction, in ``r28_gate_enable.rst``).

On the routed database, 617 hold buffers sit on input port nets (512 on
``mem_rsp_data``, 32 on ``cfg_wdata``, 26 on ``fab_req_line``, the rest
on the other ``cfg``, ``fab_req_id``, ``mem_rsp`` and ``scan_in``
ports); none is on ``mem_req_ready``'s net.

Trials on the clock tree database
---------------------------------

The patch's SS step was tried on this run's clock tree database, with
guides from a global route of its own session and placement parasitics
in place of the extraction (4 threads, beside the global-route stage):

- rule 1 as committed at ``555de49`` took 78 hold buffers off
  ``mem_rsp_data`` (71), ``mem_rsp_tag`` (6) and ``mem_rsp_error``
  ports at -0.2 to -25.4 ps of setup (placement parasitics, before the
  global-route stage's repair). Such a port that reaches one endpoint
  gains nothing, since hold repair then puts the same delay on that one
  path, so the rule now skips a port that reaches fewer than two
  (``mem_rsp_tag[0]`` and ``mem_rsp_data[40]`` reach one);
- the resizer's buffer removal with the global router's incremental
  mode started stopped with ``GRT-0703`` (no segment at the pin
  position); the removal now runs before the incremental mode starts;
- a net joined by that removal then keeps the port net's guides, which
  do not reach the input buffer, and neither a disconnect and connect
  of its load nor the incremental mode's end gave it new guides; the
  removal by hand (pins moved, buffer and net destroyed) stopped the
  next repair with ``EST-0104`` even after the joined net was estimated
  again. The patch stage now stops (``FLW 149``) where a changed net has
  a pin outside its guides, so rule 1 cannot yet serve a port whose
  buffer it removes. On this database it has no such port.

The patch stage
---------------

``make final ECO=0`` on ``6b8ea0a`` (19:47): the ECO stage passed the
routed database through (its fill and route reports), and the patch
stage's SS session ran on it, at SS aged with the stage's extraction.
It stopped after 12 min 40 s, before it wrote its database:

=============================================  ==========================
step                                           figure
=============================================  ==========================
before the patch                               setup -43.1 ps, TNS
                                               -9.1 ns, hold -13.6 ps,
                                               21 slew pins
rule 1, hold buffers off input port nets       0 (no port qualified)
rule 2, buffer after the ``out_gate`` gates    2 (``BUFx6f``)
rule 3, early port register of wide reach      ``u_clk_reset_sync/
                                               stage_last`` at 44.7 ps
                                               before the mean (371.2
                                               ps) keeps its clock: its
                                               setup is -15.5 ps
rule 4, output buffers                         0 within the margin
after the patch's own edits                    setup -43.1 ps, TNS
                                               -8.8 ns, hold -13.6 ps
design repair                                  29 buffers, 4 resized
setup repair (1.3 times the wire estimates     -49.5 ps at ``u_tracker/
of changed nets)                               mem_req_addr[14]``, TNS
                                               -1.8 ns, 44 endpoints;
                                               60 buffers, 432 resized
port register skew                             0 early; 28-odd
                                               ``fab_rsp_data``
                                               registers 40.7 to
                                               42.9 ps late, not mended
clock slew                                     2 drivers one size
                                               larger; 2 clock gates'
                                               nets (50.1, 51.8 ps)
                                               have no larger size
hold repair (plain estimates)                  30 endpoints, 36
                                               buffers, +3.3 ps
route preparation                              ``FLW 149``: 329 changed
                                               nets have a pin outside
                                               their guides
=============================================  ==========================

So the global router's incremental mode did not give new guides to the
nets that repair changed, moved or resized, which the detailed route of
the changed nets needs; the check stopped the stage before the router.
The setup figure is the repair view's, on scaled estimates (in r28 the
same view read -40.7 ps where the extraction read -8.8 ps), so the
patch's effect on setup after routing is unknown.

``make final`` (two ECO rounds, then the patch) was started on the same
database at 20:07, for its first round's stamp.

After this stop the patch stage takes, as each ECO round does, the guides
session (``flow/eco_guides.tcl``: every wire removed, new guides for the
changed nets whose old guides do not reach their pins, the old guides
for every other net) and a detailed route of the whole block, in place of
the incremental global route and the route of the changed nets alone.

With that change, the patch's SS session on the routed database (a
trial at 4 threads, ``ECO_WORK`` of its own) ended and wrote its
database and net lists in 14 min: 489 cells added or changed, 1,014 nets
to route again; setup -49.5 ps, TNS -1.8 ns, hold +3.3 ps, 4 slew pins
in the repair view. Its FF, guides and route sessions were not run.

ECO stage, first round
----------------------

``make final`` in the run's clone at ``6b8ea0a`` (20:07), with every
stage to detailed routing kept by its stamp. Its first round (stamp
``eco-round1``) ended at 22:09, in 2 h 4 min:

=====================================  ===========================
figure                                 round 1
=====================================  ===========================
SS extracted, before repair            setup -43.1 ps, TNS -9.1 ns,
                                       hold -13.6 ps
SS after repair (scaled estimates)     setup -40.7 ps, TNS -1.6 ns,
                                       hold +3.3 ps
FF after repair                        hold +4.3 ps
cells added or changed (SS, FF)        479, 16
nets rerouted                          1,013 (509 on new guides)
reroute                                1 h 28 min, 38.5 GB at the
                                       peak, 0 violations
SS extracted, on the round's database  setup -20.4 ps, TNS -0.6 ns,
(read at the second round's start)     hold -3.6 ps
=====================================  ===========================

The round's port skew step read ``u_clk_reset_sync/stage_last`` 44.6 ps
early and left it alone by its rule (3,393 endpoints). Its repair view
ended at -40.7 ps, as r28's first round did, where the patch's SS
session with the buffer after the ``out_gate`` gates ended at -49.5 ps
on the same database: in the repair view that buffer costs the
``mem_req_ready`` paths about 9 ps instead of gaining them. The second
round was started by the same command and was cut by the end of the
session.
