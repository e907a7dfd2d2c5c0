Limit of waiting configuration packets
=======================================

The profile barrier compares three-bit counts of configuration runs sent by
camera A's input and applied by the core. An eighth waiting run would make
the counts equal and open the barrier before the core had applied the others,
so ``config_full`` in ``tce_barrier`` holds camera A's configuration beats
while seven wait. Before this run no case sent more than two packets between
two profiles, and the limit was never reached in the testbench.

Case
----

``boundaries`` now has five profiles. Ten short packets (a header and up to
two register beats, 21 beats in all) follow profile 3 back to back. The last
ones change ``TOLERANCE``, ``DISP_MIN`` and ``CX``, and the model gives
different values for 246 of the 247 records of profile 4 when the last
packet, or the last two or three, are left out. Profile 5 is preceded by seven empty packets
and a stray ``TOLERANCE`` beat with ``tlast``, which the core discards, so
profile 5's end record carries ``discarded``.

The configuration FIFO holds eight beats, and the core reads it only while no
profile is open. A packet with register beats takes two or more entries, so
at most four such packets can wait, and the ten short packets never reach the
limit. They check that packets sent during the drain are all applied before
the next profile. Only one-beat runs (empty packets and stray beats with
``tlast``) can make eight wait, and the eight before profile 5 do.

Bad input
---------

A scratch copy of the RTL with ``config_full`` tied to 0 (not committed) was
run on ``boundaries`` in the simulator. The barrier opens with eight runs
waiting while the core still drains profile 4. Profile 5 then enters the core
before it has been idle, the stray beat is discarded after profile 5 ends,
and its flag is missing::

   record 2375: expected 03ffff0000fc000004000000 last 1, got 03ffff0000fc000000000000 last 1
   BENCH FAIL

The same copies were run on a variant of the case without the eight one-beat
runs. A probe in the scratch copy (not committed) counted the runs waiting at
the barrier and the cycles with ``config_full`` high.

.. list-table::
   :header-rows: 1

   * - Case
     - RTL as committed
     - ``config_full`` tied to 0
     - Most runs waiting
     - ``config_full`` high
   * - ``boundaries`` without the one-beat runs
     - pass
     - pass
     - 4
     - 0 cycles
   * - ``boundaries`` as committed
     - pass
     - fail at record 2375
     - 7
     - 1,242 ``clk_peak`` cycles

Sign-off
--------

``signoff run signoff/tce.toml -j 3 --only bench,mutants`` on commit 9943219::

   PASS  bench        16 of 16 items passed, 31 s
   PASS  mutants      2 of 2 items passed, 625 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - ``boundaries`` simulation time
     - 0.30 s
   * - twelve runs, simulation time
     - 1.84 s
   * - mutants, all modules
     - 29 of 30 (96.7%)
   * - mutants, control logic
     - 15 of 20 (75%)

The mutant draw contains no change to ``config_full``, so the new profile
gained no catch there. The testbench was not run on the synthesis or layout
netlists. The interface description states the limit for packets only,
while the RTL also counts a run of discarded beats up to its ``tlast``. The
case relies on that count, because the stray beat is the eighth run.
