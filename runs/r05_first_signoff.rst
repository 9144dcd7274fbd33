r05: first pass to GDS and sign-off
===================================

Commit ``913083d``, from the r04 placement (the r03 placement of
``e04fc4e``), with the ORFS steps of ``make cts``, ``grt``, ``route`` and
``final``: 8 threads, 12 for detailed routing. Sign-off ran on commit
``bd0abb1``, whose sign-off configuration is that of ``913083d`` plus
``patience = 4``, with ``signoff run signoff/gather.toml -j 7 --record``.
The project's own checks ran with ``make -o final`` on the same database.
The run is dirty on purpose: hold is not repaired, and every check is run
to find what the next pass must fix.

.. image:: r05_final.png

The picture is the final database, cells coloured by unit, without fill
and tap cells.

Changes from r04
----------------

- ``scan_en`` is buffered by a tree by location after the clock tree
  (``flow/scan_enable_tree.tcl``): 587 buffers in 6 levels, at most 40 pins
  a leaf buffer. r04 had left its 15,290 pins on one net.
- Global routing derates M2 by 0.45 and M3 by 0.35, M4 by 0.2 and M5 to M7
  by 0.15, in place of the platform's flat 0.25.
- Detailed routing has 12 threads and stops after 6 iterations.

Routing
-------

==========================  =============  =============
figure                      r04            r05
==========================  =============  =============
global route time           18 min 38 s    9 min 41 s
overflow                    0              0
M2 / M3 usage               47.9 / 56.0%   53.1 / 59.8%
M4 / M5 usage               27.5 / 21.3%   34.8 / 25.9%
M6 / M7 usage               9.9 / 5.6%     11.3 / 6.7%
violations after pass 0     47,538         35,155
pass 0 time                 43 min (8 th)  21.6 min (12 th)
==========================  =============  =============

The usage percentages are of each layer's derated capacity, so r05's M2
and M3 figures are against less room than r04's.

Detailed routing, by pass:

====  ==========  ===========
pass  violations  time (min)
====  ==========  ===========
0     35,155      21.6
1     6,033       32.7
2     4,688       27.3
3     196         16.7
4     1           5.0
5     0           6.1
====  ==========  ===========

It took 1 h 54 min with pin access and fill, in 39.7 GB at its peak. The
final database has 113,856 placed cells, 16,042 um2 of cell area (59.9% of
the core with the macros), 841 mm of wire and 1,275,825 vias.

Sign-off
--------

``SIGNOFF FAIL``: 20 checks passed, and rtl, structure, crossings, ir, drc,
slack, clocks and electrical failed. The run took 23.6 minutes.

.. code-block:: text

   FAIL  structure    fail constant_output: 2 constant outputs not listed under [[allow]]: cfg_bresp[0], cfg_rresp[0]
   FAIL  crossings    fail unlisted/func: 2 crossings with no [[crossing]] entry: aresetn ..., rst_n ...
   FAIL  electrical   fail slew/func/SS: 5767 pins over; worst u_assembly/fab_rsp_data[18]$_SDFF_PN0_/SI 0.6688 ns (at most 0.1)
                      fail port_buffers: 32 ports meet logic with no buffer or pad between: scan_in[0], ...
   FAIL  slack        fail setup/func/SS: -0.077591 ns, ... to u_coalescer/g_record[1].g_slot[1].rec_gate/u_icg/ENA; 588 of 31681 endpoints miss, by 9.391 ns in all
                      fail hold/func/SS: -0.19799 ns, scan_in[15] to u_aclk_reset_sync/stage_last$_DFF_P_/SI; 1216 of 31677 endpoints miss
                      fail hold/func/FF: -0.1338 ns, scan_in[15] to u_aclk_reset_sync/stage_last$_DFF_P_/SI; 1752 of 31677 endpoints miss
   FAIL  clocks       fail port_skew/func/SS/clk: 0.12837 ns (at most 0.04545), ...; 676 of 1197 port registers over
                      fail slew/func/TT: 134.67 ps (at most 50), u_assembly/u_slot[21].id_bits[3]$_DFF_P_/CLK; 8 of 14915 pins over
   FAIL  ir           fail drop/VDD: 5.5947 % (at most 3), 39.2 mV at u_assembly/u_bank[7].u_rf/u_macro
                      fail drop/VSS: 4.3469 % (at most 3), 30.4 mV at u_assembly/u_bank[5].u_rf/u_macro
   FAIL  drc          fail rule/M6.W.2: 159 of 'Max. vertical width of M6 : 640nm' at (12.18, 149.08) ...
                      fail rule/V7.M7.EN.1: 41 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...
   FAIL  rtl          fail registers: 2513 of 15005 registers' next states differ from the RTL
   PASS  lock, placement, size, grid, design, equiv, bench, coverage, lvs, parasitics, corners, macros,
         power, routing, gatesim, exceptions, constrained, sdc, mutants, goals

Causes, as far as they were read:

- structure and crossings were configuration only. The response bits are
  held at 0 by the interface, and each reset input enters its own
  synchronizer. With the entries added, both pass
  (``signoff run --only structure,crossings``).
- The slew misses are on registers' QN nets. The chains were re-stitched
  by clock arrival after placement, so a register's next chain link is
  often far from it, on the net that also feeds its logic, and no repair
  ran after that. The next pass repairs slew and load after the
  re-stitch.
- ``port_buffers``: the 16 ``scan_in`` and 16 ``scan_out`` ports are made
  after the flow's port buffering. The next pass buffers them.
- Setup: 588 endpoints miss at SS aged, worst -77.6 ps. The worst are at clock-gate
  enables, whose gates are clocked at the ungated registers' time while
  the registers that drive the enables sit behind gates. Setup at TT and
  FF is met (+55.8 ps and +106.7 ps).
- Hold is not repaired in this pass.
- Port skew: the port registers' clock arrival must lie within 45.5 ps of
  the mean, and the gated registers came up to 270 ps after the ungated
  ones in this tree (r06 has the spread).
- Clock slew at TT: 8 pins of one gated net, driven by an ICGx1, reach
  134.7 ps. SS and FF pass.
- IR drop: the worst points are at the bank macros in the north half, and
  the macros draw 88.7 mW of the 121.8 mW (their powers are the locked
  ones). The grid reaches them through the M5 straps only.
- DRC: the M6 and M7 shapes of the M5 to M8 via stacks of the power grid.
  An M5 strap (0.12 um) crosses an M8 strap (1.6 um), so the stack's M6
  landing is 1.6 um tall, over M6's 640 nm limit. The deck ran on 74 of
  the die's 368 windows, so the full count is higher.
- rtl: the netlist names each register of an unpacked array by its place
  in the flattened vector (``cur_end[10]`` for ``cur_end[1][3]`` of a
  7-bit element), so 2,469 registers found no partner in the RTL and the
  registers they feed could not be proved. equiv (final against the
  synthesized netlist) and gatesim both pass, so this is taken as a
  naming miss, not a logic one.

A second whole run on the same database, with the ``[[allow]]`` and
``[[crossing]]`` entries added and every other miss listed in
``signoff/pending`` (the configuration of ``4e7afe3``), took 22.7 minutes:

.. code-block:: text

   SIGNOFF OPEN gather (not signed off): 23 passed; open: rtl, ir, drc, slack, clocks, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults

Figures that rest on the macros' typical-only views (power, IR drop and
every path through a macro) are estimates.

The project's own checks
------------------------

Each ran its self-test on a damaged input first, and each self-test failed
as it should.

=====================  =======  ==================================================
check                  result   figure
=====================  =======  ==================================================
scan shift             pass     16 chains, 14,915 flops, patterns seen at the
                                expected length (Icarus, 75 s)
four-state reset       pass     no control output unknown after reset; 375
                                clock gates sampled open
clock slew             fail     157 pins over 50 ps at SS and 41 at FF, worst
                                143.0 ps (u_assembly/u_slot[21] register)
trunk layers           fail     257 trunk runs off M6 and M7, up to 27 um on M5
aged slack             fail     setup -77.6 ps and hold -200.4 ps at SS aged,
                                hold -135.3 ps at FF fresh; crossing hold
                                aclk to clk -14.2 ps at FF, early end
SLVT share, outline    pass     19.5% of cells and 16.3% of area; die 151.74 x
and utilization                 227.61 um; starting utilization 51.8%
=====================  =======  ==================================================

The trunk check crashed at first (a double free in OpenROAD while it freed
a wire decoder for each net), and passed its self-test and ran once the
script kept one decoder. The clock slew check reads the flow's SPEF and
finds 157 pins over at SS, where sign-off's own extraction finds none at
SS and 8 at TT. That difference was not traced.
