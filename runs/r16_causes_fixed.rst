r16: the causes read from r14 and r15, fixed in one run
========================================================

``make signoff NUM_CORES=8`` from synthesis on ``6c4a134`` in a clean
build folder of its own (a clone of the repository), 12 threads for
detailed routing. Main's later ``0dca6a3`` adds the trunk guide script to
the global-route stage's input list in the Makefile and changes nothing
the stages read. The changes against r15, each with the cause it answers
(``r15_right_netlist.rst``):

- Scan enable tree (``d093e78``): leaves of at most 28 pins (780 buffers,
  was 515 leaves of up to 40), repeaters at most 40 um apart on longer
  trunk links (15), and a buffer at the port.
- Scan chain order (``2fec97f``): each clk chain now starts at the latest
  leaf at or before the port registers' mean arrival and ends at the leaf
  just after it, so both ends, which are port registers in the functional
  mode, sit within a few ps of the mean (438.7 to 442.6 ps against
  440.6 ps after the tree). Synchronizer flops stay at the front.
- Global-route repair (``c5068cb``): design repair 25% under the slew
  limit (2,703 buffers on 1,279 nets, r15: 306 on 154), and again after
  hold repair (50 more); hold repair with plain buffers and a 10 ps margin
  (477 buffers).
- Clock gate ladder up to ICGx6p67DC and ICGx8DC (``5d2e6ee``).
- Detailed routing bounded at pass 20, not 6 (``b6e1db6``).
- Trunk guides lifted to M6 and M7 after global routing (``0469d2c``,
  ``6c4a134``): 283 boxes (806 um) of 19 trunk nets moved.

Result
------

::

    SIGNOFF FAIL gather (not signed off): 24 passed; failed: rtl, routing, slack, record;
      open: clocks, electrical
    routing  pending/rules/*  nothing fails under the pending row gather:routing:rules/*: remove the row
    slack    setup/func/SS    -0.02784 ns (at least 0), u_assembly/read_slot[0]$_DFFE_PP_/QN to
                              u_assembly/fab_rsp_data[162]$_SDFF_PN0_/D; 64 of 32126 endpoints miss
    slack    pending/hold/*   nothing fails under the pending row gather:slack:hold/*: remove the row
    clocks   port_skew/func/SS/clk  0.058578 ns (at most 0.04545), u_tracker/memerr_pulse$_SDFF_PP0_/CLK
                              at 0.3154, mean 0.374; 1 of 1194 port registers over
    electrical slew/func/SS   2 pins over; worst u_assembly/u_slot[30].u_open_gate/u_icg/ENA 0.1046 ns

The failures of rtl, routing and hold are stale pending rows from r15,
which this run's rows (``signoff/pending``) drop, and ``record`` compared
with r11's ``signoff.csv``. Routing, LVS, hold at every corner and port
skew at TT are clean for the first time. Open: setup at SS aged, one clk
port register at SS, and two pins' slew at SS.

Figures
-------

=========================================  ====================  ====================
figure                                     r15                   r16
=========================================  ====================  ====================
after the tree (flow)                      -44.9 ps / -10.7 ns   -44.8 ps / -10.7 ns
global route, new session (SS aged)        --                    -28.0 ps / -1.45 ns,
                                                                 hold +13.5 ps
global-route stage                         17.5 min              41 min
detailed route                             46 min 40 s, 39.7 GB  44 min 53 s, 39.8 GB
detailed route passes                      36,187 / 6,413 /      36,631 / 6,392 /
                                           5,044 / 153 / 9 /     5,202 / 217 / 6 / 3 /
                                           2 / 2                 2 / 2 / 0
sign-off setup, SS aged                    -35.2 ps, 93 endp.    -27.8 ps, 64 endp.,
                                                                 TNS -0.44 ns
sign-off hold, SS aged / TT / FF           -5.7 / +7.1 / -1.15   +8.7 / +14.8 / +3.1 ps
clk port skew, SS / TT                     74.6 / 51.4 ps        58.6 / 40.0 ps
clk port registers over, SS / TT           14 / 6                1 / 0
data slew over the limit, SS / TT / FF     2,519 / 120 / 107     2 / 0 / 0
router markers, shorts                     2, 1                  0, 0
LVS                                        short to VDD          clean
power, IR drop (estimates)                 125.7 mW, 1.11%       126.1 mW, 1.11% VDD,
                                                                 1.11% VSS
=========================================  ====================  ====================

Own checks (flow SPEF): scan shift through all 16 chains PASS, four-state
reset on the netlist PASS, cells PASS (SLVT 19.2% of cells and 15.9% of
area). Clock slew fails at SS on one pin, ``u_xbar/bc_gate/u_icg_clone_9/CLK``
at 50.1 ps (r15: 5 pins up to 55.0 ps), on a leaf net of the ungated tree
that read under the tree stage's 40 ps goal with placement estimates; FF
passes. The trunk report fails with 219 problems, 151 of them over the
stub limit (r15: 355 and 283): runs away from pins fell from 161 to 41
(650 to 67 um) with the lifted guides, and 110 escapes longer than 0.5 um
remain inside pins' global-route cells, which the guides still open from
M1 to M5. The aged slack report fails setup in the functional mode at SS
(-27.8 ps) and passes hold (+9.3 ps at SS aged, +3.1 ps at FF) and the
shift mode; the crossings meet hold at both ends of the aclk window
(worst +3.1 ps at FF, +31.1 ps at SS aged).

Remaining setup misses
----------------------

The 64 endpoints by start and end (sign-off, SS aged):

====  ==============================================================
n     from, to
====  ==============================================================
19    ``u_assembly/read_slot`` to ``fab_rsp_data``
10    ``u_xbar/bank_waddr`` to the slots' ``remaining_count``
14    ``u_xbar/bc_sel_lo``, ``bc_sel_hi`` and ``data_q`` to the banks'
      ``wdata_in`` (review R8)
9     ``mem_rsp_data`` to ``u_tracker/cap_data``
8     ``fab_req_valid`` to ``u_front/skid_line``
3     ``u_xbar/bank_waddr`` to ``u_assembly/complete``
1     ``mem_req_ready`` to ``u_tracker/mem_req_valid``
====  ==============================================================

The worst path, ``read_slot[0]`` to ``fab_rsp_data[162]`` at -27.8 ps,
carries ``hold62414`` (BUFx2, 40.7 ps) at the start of its 836 ps of
logic. The global-route stage's hold repair put it on ``read_slot[0]``'s
output net, ahead of a BUFx6f that feeds 14 loads, this path among them.
That repair runs under the fast role's derates with both corners loaded,
which read SS setup about 6% of the launch path (75 ps here) better than
sign-off, so the buffer looked free. ``mem_req_ready`` to
``mem_req_valid`` carries an HB4xp67 (114 ps at SS) from the tree stage's
hold repair, which still frees the delay cells. In a new session on the
global-route database the worst setup read -28.0 ps, so the step to
extracted parasitics lost nothing.

Hand-off views
--------------

``make write-views NUM_CORES=4`` on r16's final database, with the view
scripts of ``6c4a134`` (unchanged in later commits up to the run; the
folder's MANIFEST names the clone's head at the time, ``0276208``, whose
changes are to the ECO stage only), took 9 min 7 s and wrote 559 MB.
``flow/check_views.py`` failed every damaged copy in its self-test and
then passed all 15 views:

::

    VIEWS CHECK PASSED: 15 views in .../gather/views

The views are build products and are not committed.
