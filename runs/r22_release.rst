r22: the release run
====================

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` on ``f34cf88``, in a
fresh checkout of the repository with its build folder under
``/var/cache``. The stages up to detailed routing were kept by their
stamps, which digest the content of each stage's inputs: synthesis,
floorplan and placement from ``make route`` on ``aa669c7``, and the clock
tree, global route and detailed route from r21 on ``757eafe``. The
commits since change only the ECO stage's scripts and rule, the
``signoff`` rule, the pending list and the docs, none of which those
stages read. The ECO stage with its two rounds, the final stage,
sign-off and the own checks ran in this run. The ECO stage therefore
began from r21's routed database, as the trial t22 below did.

Verdict: **SIGNOFF PASS**, 29 checks passed. Every own check passes
except the trunk report, which stands in ``signoff/pending`` after three
attempts. ``runs/signoff.csv`` comes from this run. Release 1.0 is
``f34cf88``.

What changed since r21
----------------------

- ``0eb38d5``: the slow session's repair estimates the nets that it makes
  or changes with 1.3 times the signal wire resistance and capacitance
  (``ECO_ESTIMATE_SCALE``). Every other net keeps its extracted
  parasitics. Reason: in r21 one net of a buffer that the second round
  inserted routed a third heavier than its estimate, which took 11.6 ps
  (``r21_two_eco_rounds.rst``).
- ``f34cf88``: before hold repair, the slow session sets the plain wire
  values back and estimates again every net that repair changed or that
  touches a cell that it added, resized or moved. Reason: in trial t22
  (below) the heavier wires hid a hold miss. The setup and aged-slack
  rows left the pending list for this run, so that a miss would fail it.

Trial t22 (not a ``make`` run, no record of its own): the ECO stage of
``0eb38d5``, run by hand on r21's routed database. After the first
round's reroute, setup read +5.4 ps in the stage's SS view, where r21's
unscaled round read -12.8 ps. After the second, it read +5.2 ps, but hold
at SS aged read -0.4 ps on ``u_tracker/cap_data[214]``, a
``mem_rsp_data`` input. The slow session's hold repair had read that
path at +4.5 ps on the heavier estimates. Neither FF nor sign-off was run
on the trial. A draft of the fix, which re-estimated only the nets whose
pins changed, was run once on the slow session of the trial's first
round. Before hold repair it read -28.4 ps, and +3.6 ps after.

Times and memory
----------------

=============================  ==============  =======================
stage                          time            peak memory
=============================  ==============  =======================
ECO stage, two rounds          2 h 9 min       38.8 GB (its routers)
final stage                    8 min 24 s      --
sign-off                       about 54 min    --
own checks                     about 20 min    --
=============================  ==============  =======================

Each ECO round took about an hour: about 12 minutes of repair and
guides, then the detailed router. Round 1's router ran 36,426 / 6,481 /
5,156 / 151 / 2 / 1 / 1 / 0 violations by pass, in 47 min 47 s with a
38.8 GB peak. Round 2's ran 36,829 / 6,425 / 5,277 / 164 / 14 / 4 / 2 /
2 / 0, in 45 min 29 s with a 38.0 GB peak. From sign-off's end the
release run and ``make write-views`` ran beside the own checks.

ECO stage
---------

::

    round 1
    eco: SS before repair: setup -27.0 ps, TNS -0.4 ns, hold 6.6 ps, 2 slew and 0 capacitance violations
    eco: port register u_tracker/memerr_pulse$_SDFF_PP0_ from 58.8 to 18.4 ps before the mean of 374.0 ps
    eco: SS: 1 clock drivers made one size larger
    eco: plain wire estimates back for hold repair, 492 changed nets estimated again
    eco: SS before hold repair, plain estimates: setup 10.0 ps, TNS 0.0 ns, hold -26.6 ps, 2 slew and 0 capacitance violations
    eco: SS: 278 cells added or changed, 0 removed, 577 nets to reroute, 1 of them for slew at their loads
    eco: SS after repair: setup 10.0 ps, TNS 0.0 ns, hold 3.7 ps, 2 slew and 0 capacitance violations
    eco: FF before repair: setup 151.7 ps, TNS 0.0 ns, hold -1.9 ps, 0 slew and 0 capacitance violations
    eco: FF after repair: setup 151.7 ps, TNS 0.0 ns, hold 3.1 ps, 0 slew and 0 capacitance violations
    eco: 591 nets changed by repair, 260 of them within their old guides; 125779 nets keep their 1264347 guide boxes, 331 take new ones
    round 2
    eco: SS before repair: setup 0.9 ps, TNS 0.0 ns, hold -1.7 ps, 0 slew and 0 capacitance violations
    eco: plain wire estimates back for hold repair, 76 changed nets estimated again
    eco: SS before hold repair, plain estimates: setup 10.0 ps, TNS 0.0 ns, hold -26.5 ps, 0 slew and 0 capacitance violations
    eco: SS: 54 cells added or changed, 0 removed, 103 nets to reroute, 0 of them for slew at their loads
    eco: SS after repair: setup 10.0 ps, TNS 0.0 ns, hold 3.1 ps, 0 slew and 0 capacitance violations
    eco: FF before repair: setup 151.5 ps, TNS 0.0 ns, hold 2.0 ps, 0 slew and 0 capacitance violations
    eco: FF after repair: setup 151.5 ps, TNS 0.0 ns, hold 3.1 ps, 0 slew and 0 capacitance violations
    eco: 105 nets changed by repair, 39 of them within their old guides; 126066 nets keep their 1268633 guide boxes, 66 take new ones

The first round began where r21's did (setup -27.0 ps, hold +6.6 ps on
the same routed database). Its reroute left setup at +0.9 ps in the
stage's SS view, where r21's left -12.8 ps, and the second round's
reroute left +7.1 ps at sign-off.

In both rounds, setup repair left hold at about -26.5 ps on the plain
estimates (round 1: 45 endpoints, TNS -566.7 ps; round 2: 13 endpoints,
TNS -134.0 ps). The worst endpoints in the repair logs are
``u_tracker/cap_data`` registers fed from ``mem_rsp_data`` ports
(round 1: ``cap_data[218]``; round 2: ``cap_data[115]``), and setup
repair worked on paths of the same kind (``cap_data[417]``, ``[356]``,
``[143]`` and ``[91]`` were among its endpoints in round 2). Hold repair
then inserted 17 buffers in round 2. After routing, the worst hold at SS
aged and at FF is still on those inputs (below). Hold was not read on
the scaled estimates in this run, so this run does not measure how much
of the -26.5 ps those estimates would have hidden.

Sign-off
--------

::

    SIGNOFF PASS gather: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    pass setup/func/SS: 0.007088 ns (at least 0), u_xbar/bc_sel_lo[5][3]$_DFF_P_/QN to u_assembly/u_bank[5].u_rf/u_macro/wdata_in[21]
    pass hold/func/SS: 0.002469 ns (at least 0), mem_rsp_data[214] to u_tracker/cap_data[214]$_DFF_P_/D
    pass hold/func/FF: 0.003325 ns (at least 0), mem_rsp_data[312] to u_tracker/cap_data[312]$_DFF_P_/D
    pass port_skew/func/SS/clk: 0.043248 ns (at most 0.04545), u_clk_reset_sync/stage_last$_DFF_P_/CLK at 0.3305, mean 0.3737; 0 of 1194 port registers over
    pass slew/func/TT: 29.555 ps (at most 50), u_assembly/u_slot[17].done_bit$_SDFF_PP0_/CLK; 0 of 14909 pins over

The release run, ``signoff run signoff/gather.toml --release --out
build/signoff/release`` on the same final database, gave:

::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS gather: 30 passed; not applicable: frozen, antenna, rebuilt, levels

It ran with the release bars on (``"release": true`` in its
``report.json``), and its record check compared ``runs/signoff.csv`` of
this run with its own figures. It took about 51 minutes, beside the own
checks and the views.

=========================================  ====================  ====================
figure                                     r21                   r22
=========================================  ====================  ====================
setup at SS aged                           -0.5 ps, 1 endp.      +7.1 ps
hold, SS aged / TT / FF                    +5.2 / +13.0 / +2.8   +2.5 / +13.9 / +3.3 ps
clk port skew, SS / TT / FF                41.8 / 26.3 / 18.3    43.2 / 27.4 / 19.4 ps
aclk port skew, SS                         --                    56.2 ps (limit 90.9)
data slew pins over, SS / TT / FF          0 / 0 / 0             0 / 0 / 0 (worst 96.6 ps at SS)
clock slew at TT (sign-off)                29.5 ps               29.6 ps
router markers, LVS, DRC                   0, clean, clean       0, clean, clean
power, IR drop (estimates)                 126.3 mW, 1.11%       126.3 mW, 1.11%
placed cells, cell area                    124,987, 17,050 um2   125,003, 17,053 um2
wire length                                875,050 um            875,105 um
=========================================  ====================  ====================

Worst setup endpoints at SS aged (aged slack report, functional mode)::

        7.1  clk>clk   u_xbar/bc_sel_lo[5][3]$_DFF_P_/QN -> u_assembly/u_bank[5].u_rf/u_macro/wdata_in[21]
        8.5  clk>clk   u_assembly/emit_q_valid$_SDFF_PP0_/QN -> u_assembly/u_slot[24].remaining_count[5]$_SDFF_PP0_/D
        9.2  clk>clk   u_tracker/records/g_macro[0].macro/rdata_out[21] -> u_xbar/bc_sel_hi[13][2]$_DFF_P_/D
        9.5  clk>clk   mem_rsp_data[126] -> u_tracker/cap_data[126]$_DFF_P_/D

The bank write paths (R8) are still the worst, with 7.1 ps to spare.
The clk port skew at SS is 43.2 ps against a 45.5 ps limit. Timing that
crosses a macro rests on the macros' typical-only view, so these figures
are estimates.

Own checks
----------

=====================  ======  ==================================================
check                  result  figure
=====================  ======  ==================================================
scan shift             pass    16 chains (15 of 986 or 987 flops, one of 114 on
                               aclk)
four-state reset       pass    on the final netlist
clock slew             pass    every clock pin within 50 ps at SS (worst 45.8 ps,
                               a leaf buffer input under an emit gate) and FF
                               (35.6 ps), both modes
trunk layers           fail    245 problems, 164 runs over the 0.5 um stub limit
                               (120 long escapes at a pin, 44 runs away from
                               pins); aclk and clk port chains clean; pending
aged slack             pass    setup +7.1 ps at SS aged; hold +2.5 ps at SS aged
                               and +3.3 ps at FF fresh, both modes; crossings
                               +3.6 ps at FF and +29.8 ps at SS, at both ends of
                               the aclk window
cells                  pass    125,003 cells, SLVT 19.4% of cells and 16.0% of
                               area; outline 151.74 x 227.61 um; starting
                               utilization 0.5175
=====================  ======  ==================================================

The two long-life reports, as written by this run (closing lines and
worst entries)::

    aged_slack_func_SS.rpt
    Setup, SS aged: WNS 7.1 ps, TNS 0.0 ps
            7.1  clk>clk   u_xbar/bc_sel_lo[5][3]$_DFF_P_/QN -> u_assembly/u_bank[5].u_rf/u_macro/wdata_in[21]
    Hold, SS aged: WNS 2.5 ps, TNS 0.0 ps
            2.5  clk>clk   mem_rsp_data[214] -> u_tracker/cap_data[214]$_DFF_P_/D
      window -25 to 25       clk>aclk        29.8      56  u_csr/cfg_rdata[16]$_SDFFE_PP0P_/D
    AGED SLACK CHECK PASSED: func at SS aged, 10 checks
    aged_slack_func_FF.rpt
    Hold, FF fresh: WNS 3.3 ps, TNS 0.0 ps
            3.3  clk>clk   mem_rsp_data[312] -> u_tracker/cap_data[312]$_DFF_P_/D
      window -25 to 25       clk>aclk         3.6      56  u_csr/cfg_rdata[16]$_SDFFE_PP0P_/D
    AGED SLACK CHECK PASSED: func at FF fresh, 9 checks
    aged_slack_shift_SS.rpt: Setup, SS aged: WNS 5838.6 ps; Hold, SS aged: WNS 2.5 ps
    AGED SLACK CHECK PASSED: shift at SS aged, 10 checks
    aged_slack_shift_FF.rpt: Hold, FF fresh: WNS 3.3 ps
    AGED SLACK CHECK PASSED: shift at FF fresh, 9 checks

    clock_trunk.rpt
      tree buffers                 long escape at a pin        163           120     104.57
      tree buffers                 run away from pins           82            44      68.45
      clknet_6_9__leaf_clk                          1.2      0.7      2.6      5.3     15.6     24.7  3.97
      clknet_2_1_0_clk                              0.0      0.2      0.3      4.0      9.8     35.9  3.90
    CLOCK TRUNK CHECK FAILED: 245 problems

Each self-test failed as it should. ``make signoff`` ended with "sign-off
steps: 6 passed, 1 failed", the one being the trunk report.

Hand-off views
--------------

``make write-views NUM_CORES=4`` on the same final database, with the
checkout at ``f34cf88``, ran beside the own checks and the release run.
It took 10 min 14 s, wrote 560 MB, and ended with
``VIEWS CHECK PASSED: 15 views``, after all 15 damaged views of its
self-test failed as they should.

Layout picture: ``r22_final.png`` (cells coloured by unit, from the final
database).
