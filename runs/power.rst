Power at the workload
=====================

Sign-off's power check runs the workload case of the testbench on the routed
netlist, annotates every pin with the toggle rate and duty of that run, and
sums the typical corner's Liberty power with extracted parasitics.
``scripts/power_breakdown.py`` reads the check's ``power/instances.tsv``,
``activity/activity.tcl`` and ``report.json`` and prints the tables below:

.. code-block:: sh

   signoff run signoff/tce.toml --only power --out OUT
   python3 scripts/power_breakdown.py OUT --groups 16

A flop's clock edges are counted against ``clk_core``'s 160 MHz, so a flop on
the free ``clk_peak`` (100 MHz) shows 62.5%. "New value" is the share of
cycles in which the flop's output changes. Synthesis flattens the names of
combinational cells, so their power is given only as a whole.

Release 1.0
-----------

The figures come from the release run of 1.0 (``make signoff`` with the
release bars on a clean clone of commit 827a330). The workload takes
118.6 us.

=============  =====
Class          mW
=============  =====
sequential     79.7
clock          48.3
combinational  11.4
macro          9.6
total          149.0
=============  =====

=====================  ======  ==========  =====  =============  =====
Unit                   Total   Sequential  Clock  Combinational  Macro
=====================  ======  ==========  =====  =============  =====
clock tree             48.10   0.00        48.10  0.00           0.00
u_verify.u_lane[*]     43.13   43.07       0.06   0.00           0.00
flat logic             11.44   0.00        0.00   11.44          0.00
u_verify.u_window      10.03   1.37        0.02   0.00           8.63
u_config               3.82    3.82        0.00   0.00           0.00
u_ingress_a to c       9.74    9.05        0.00   0.00           0.69
u_egress               2.89    2.89        0.00   0.00           0.00
u_triangulator         2.45    2.36        0.09   0.00           0.00
u_c_fifo               2.39    2.39        0.00   0.00           0.00
u_verify.u_select      2.32    2.30        0.02   0.00           0.00
u_config_fifo          2.20    2.20        0.00   0.00           0.00
other units            10.48   10.25       0.01   0.00           0.24
=====================  ======  ==========  =====  =============  =====

Of the 28,047 flops, 8,188 see more than 90% of the clock edges and 13,976
fewer than 10%. Synthesis had inferred 1,822 clock gates, but 1,352 register
bits kept their enable as a multiplexer (SEQ-011 of the synthesis log): the
FIFO words and the configuration registers start paths to the other clock,
on which the constraints make an exception, and their enables are left as
multiplexers there. The lanes' stage registers have no enable at all.

===================================================  =====  ============  =========  ====
Register group                                       Flops  Clock edges   New value  mW
===================================================  =====  ============  =========  ====
u_verify.u_lane[*].u_pipe.divide[*].slot             1024   100.0%        10.4%      7.43
u_config.cfg                                         484    100.0%        0.0%       3.39
u_verify.u_lane[*].u_pipe.choose_distance            256    100.0%        30.2%      2.32
u_c_fifo.storage                                     520    62.5%         0.2%       1.82
u_config_fifo.storage                                392    62.5%         0.2%       1.65
u_verify.u_lane[*].u_pipe.divide[*].state.remainder  238    100.0%        0.0%       1.64
u_verify.u_lane[*].u_pipe.divide[*].state.divisor    238    100.0%        0.0%       1.64
u_verify.u_lane[*].u_pipe.compare_row                256    100.0%        1.0%       1.42
u_verify.u_lane[*].u_pipe.choose_row                 256    100.0%        1.0%       1.41
u_verify.u_lane[*].u_pipe.divide[*].quotient         192    100.0%        0.0%       1.32
u_verify.u_lane[*].u_pipe.front                      170    100.0%        13.9%      1.27
u_verify.u_lane[*].u_pipe.issue                      138    100.0%        17.0%      1.05
u_verify.u_lane[*].u_pipe.flight_xc                  120    100.0%        25.5%      1.02
u_egress.entry                                       3104   0.5%          0.1%       0.91
===================================================  =====  ============  =========  ====

The lanes carry an item on 64.7% of the cycles of the workload and stand
idle for the rest, yet their 6,112 stage registers took every edge. The
configuration registers load a few times per run and also took every edge.

=========================  =====  ====
Gate open on               Gates  mW
=========================  =====  ====
under 1% of the edges      1380   3.36
1% to 10%                  181    0.46
10% to 50%                 47     0.24
50% to 90%                 209    1.23
over 90%                   5      0.05
=========================  =====  ====

Changes
-------

Each change was judged on a routed build with the power check (own output
folder) and, for the RTL, the bench, coverage and mutant checks. Setup and
hold are sign-off's worst over both modes and all corners; insertion and
skew are from ``make check_clock_tree`` on the routed database.

P1, clock only what loads (commit 339f487). Every stage register of a lane
now loads only with a valid item of the stage before it: the front stages on
``~stall & valid``, the read in flight, compare and choose stages on their
own valid flags, and the issue register on an item to issue. Each FIFO word
got a clock gate opened by its own write, and each FIFO's read register one
opened by its load. The configuration registers sit behind one gate opened
in reset and on applied beats. Synthesis now infers 2,512 gates, most of
them for the lanes, split at about eight flops a gate. The bench passed
unchanged (16 of 16), and the routed netlist was proved equal to the RTL.

P2, small tree roots (commit 2449b14). The tree builder put an
``sg13g2_buf_16`` at the root of every gated net with a tree below it. With
the lanes' gates open on 65% of the edges, 689 such roots took 6.6 mW.
``CLOCK_ROOT_BUFFER`` is now ``sg13g2_buf_4``.

=================================  =========  =========  =========
Figure                             1.0        P1         P2
=================================  =========  =========  =========
power (mW)                         149.0      129.0      127.7
sequential (mW)                    79.7       60.2       60.1
clock (mW)                         48.3       47.6       46.1
combinational (mW)                 11.4       11.6       12.0
macro (mW)                         9.6        9.6        9.6
synthesized cells                  149,205    147,390    147,390
synthesized area (um2)             3,315,884  3,319,886  3,319,886
starting utilization               62.02%     62.09%     62.09%
clock gates                        1,822      2,579      2,579
flops under 10% of the edges       13,976     15,576     15,576
flops over 90% of the edges        8,188      1,868      1,868
setup slack (ns)                   +0.204     +0.161     not run
hold slack (ns)                    +0.080     +0.085     not run
clk_core insertion (ns)            2.705      2.394      2.733
clk_core skew (ns)                 0.498      0.618      0.538
=================================  =========  =========  =========

The 1.0 column is the release run. P1 and P2 are builds of the working tree
at 8 threads; the P1 skew fails the 0.6 ns limit of the clock tree check,
which P2 mends. The synthesized area grew by 0.12%.

After P2 the lanes still take 31.3 mW, most of it in the delay of each
item's slot (row, column, disparity, base and flags) through thirteen
stages while the lane is busy. An addressed store would clock one entry a
cycle instead of thirteen, at the cost of read multiplexers of about
1,500 cells a lane, which the area budget of 1% does not hold. It was not
tried.
