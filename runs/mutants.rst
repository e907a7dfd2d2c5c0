Mutant survivors of the testbench
=================================

The sign-off mutants check was run on commit 1f3ac23 (``LANES`` = 2) with
``signoff run signoff/tce.toml -j 4 --only mutants``. It failed on the
control-logic draw, and nine mutants survived the twelve testbench runs::

   FAIL  mutants      1 of 2 items passed, 500 s
           fail control: 65 % (at least 70), 13 of 20 caught (2 others proved equivalent)

Each survivor was traced from the RTL line that it changes to the behaviour
at the ports that the specification and the interface description define.
Three of them change the output for inputs that no case sent, and three
cases were extended to send them (commits 308e91a and 7ce8db4). The workload
run now also fails when a row takes more than 1.5% over 64 / ``LANES`` core
cycles, which is the row issue goal of the limits (commit 7e93175). No
survivor was slower than the design, so that check catches none of them, but
it covers any later change that only slows the row issue.

Extended cases
--------------

Mutant 6 holds bit 4 of the profile base stuck at 0 in lane 1. The base is
the sequence number of row 0 of the profile, and every case used
``LAST_ROW`` = 63, so every base was a multiple of 64 and bits 0 to 5 were
always 0. ``boundaries`` now runs two 272-row profiles back to back, then
profiles of 87 and 64 rows, so the bases are 0, 272, 544 and 631. With the
mutant, lane 1 looks up the C row 16 sequence numbers away, finds a slot
whose tag does not match, and loses the point::

   record 811: expected 000000001ef20001ef005e98 last 0, got 002000002354000211004463 last 0

The long profiles also cross from grid row 0 to grid row 1 at sensor row 256,
which no case did before, so the band shift and refetch of every ingress unit
now run in the testbench.

Mutant 107 inverts the commit condition of the write pointer of delay A, so
the read side is told that the row being written is already complete. It only
shows when the read side reaches that row while camera C is far enough ahead
to release it, that is when camera A stops for longer than the verification
needs to drain A's delay (about 57 rows at 32 cycles each). The 769-beat
reload that ``config_mid`` drops inside profile 2 stopped camera A for too
short a time. It is now sent twice, 1,538 beats that take at least 15 us at
one beat per ``clk_peak`` cycle. With the mutant the read side takes the row
before it is written, the pointers of delay A no longer agree, and the run
stops::

   beats accepted 2428 132 174, 365 of 752 records compared
   nothing moved for 20000 core cycles

Mutant 110 keeps the camera flags that the egress holds for an aborted end
record that waits for room in the output queue. One queue entry is kept back
for an aborted end record, so a record waits only when a second ``clk_peak``
reset comes while the first aborted end record fills the queue, and the
kept flags reach the output only through a third reset that comes while the
second record still waits. ``reset_peak`` now does exactly that (the
testbench takes up to three ``clk_peak`` resets per run and a ``pt_tready``
pattern that stalls across them). Camera C sets flag ``range`` in row 40 of
profile 3. The second reset comes after camera C has sent all of profile 3,
and the third 18 camera A beats after the second, before camera C is back at
row 40, so the third aborted end record can carry no camera flags. The
testbench now checks that, and that no aborted end record carries stream
flags. With the mutant the third record repeats the second one's flag::

   aborted end record 3 carries camera flags 800000, of which only 000000 can have been collected

Because the output now stalls across the resets of ``reset_peak``, no run
applies a ``clk_peak`` reset while records are being taken at the output.

Survivors without a test
------------------------

The remaining six survivors were not caught, and no input was found that
changes the output.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why the ports do not show it
   * - 18
     - The clock of the candidate issue register is inverted.
     - The register loads on the falling edge, so the lanes get each group
       one cycle earlier. The stall still holds issue and lanes together,
       so order and content are unchanged and the rate stays at 64 / ``LANES``
       cycles per row. The specification states no latency from input to
       output, so there is no figure to check.
   * - 92
     - Ingress B no longer waits for the next grid row at a crossing.
     - The next row is fetched within about 20 cycles of the previous
       crossing, and the next crossing is 256 sensor rows later. In
       ``boundaries`` every crossing found the row ready.
   * - 94
     - Bit 8 of the release counter of delay B is stuck at 0, so after 198
       rows camera B rows are released without waiting for camera C.
     - Candidates wait for the matching A row, which delay A still releases
       by the rule. Only the timing of camera B changes, and camera B can
       then run further ahead of camera C, which the interface description
       does not bound.
   * - 96
     - Ingress B starts a profile without waiting for its grid band.
     - A new profile needs C rows up to 57 before its first B row leaves the
       delay, and the barrier lets those C rows in only after camera B has
       sent the previous profile. In ``boundaries`` the refetch took 35
       cycles and the first B row of the second profile arrived 118 cycles
       after it started (a probe in a scratch copy of the RTL, not
       committed). The mutant, written by hand into that copy, passed
       ``boundaries`` at two and at four lanes.
   * - 102
     - The end record is completed without camera C's core flags.
     - Camera C's rectified rows lead, and its last row of a profile must be
       written before camera A and B release their last row, so its flags
       are always present first.
   * - 109
     - The start pulse of ingress C loses its reset.
     - The extra pulse is possible only in the first cycle of a reset, and
       every datapath reset lasts several cycles, during which the egress
       ignores the pulse.

Result
------

The check was run again with the same command after each step. Before each
run the testbench passed all twelve runs (``signoff run --only bench``, 16 of
16 items, 7 s and 8 s for all runs). The run on commit 7ce8db4 gave::

   PASS  mutants      2 of 2 items passed, 466 s
           note: survivor 18 (all): rtl/tce_clock_gate.sv:8: ...

.. list-table::
   :header-rows: 1

   * - Draw
     - Commit 1f3ac23
     - Commit 7e93175
     - Commit 7ce8db4
     - Bar
   * - all modules
     - 28 of 30 (93.3%)
     - 29 of 30 (96.7%)
     - 29 of 30 (96.7%)
     - 85%
   * - control logic
     - 13 of 20 (65%)
     - 14 of 20 (70%)
     - 15 of 20 (75%)
     - 70%
   * - survivors
     - 6, 18, 92, 94, 96, 102, 107, 109, 110
     - 18, 92, 94, 96, 102, 109, 110
     - 18, 92, 94, 96, 102, 109
     -

The control draw passes with one mutant to spare. The reasons given for
mutants 92, 96, 102 and 109 come from reading the RTL and from the runs named
above, not from a proof. The new checks of the testbench were each seen to
fail once: the row bound set to 0.99 on the workload, the stream flag check
with its mask widened to every flag bit on ``reset_peak``, and the camera
flag check on mutant 110. The testbench was not run on the synthesized or
final netlists (the gate-level check of sign-off) after these changes.
