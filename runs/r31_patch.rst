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
