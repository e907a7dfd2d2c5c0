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

Result of the extended cases
----------------------------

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

The control draw passed with one mutant to spare. The new checks of the
testbench were each seen to fail once: the row bound set to 0.99 on the workload, the stream flag check
with its mask widened to every flag bit on ``reset_peak``, and the camera
flag check on mutant 110. The testbench was not run on the synthesized or
final netlists (the gate-level check of sign-off) after these changes.

Release rule and core reset at the ports
----------------------------------------

The check was run again on commit 11762d4 (``LANES`` = 2) with
``signoff run signoff/tce.toml -j 4 --only mutants``. It passed both bars
with seven survivors::

   PASS  mutants      2 of 2 items passed, 513 s
   all      93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 1 set aside)
   control  75 % (at least 70), 15 of 20 caught (2 others proved equivalent)

Since commit 7ce8db4 the numbers above 17 have moved up by one, and a new
mutant 18 lies in the core reset synchronizer, whose bypass became a library
multiplexer in commit e3e9924. The issue register mutant is now 19
(18 before) and the start pulse of ingress C is 110 (109 before).

The testbench observes the ports alone, because the sign-off bench may not
reach inside the design and runs unchanged on the netlists. Each new check
therefore states a rule of the specification in terms of the ports. Each was
run on the RTL, on a copy of the RTL under the build folder with the mutant
written in by hand, and on the mutants check's own mutated build
(``+signoff_mutant=N``).

Mutant 94 holds bit 8 of the release counter of delay B at 0, so from
sequence 198 on camera B rows leave the delay without waiting for camera C.
The specification now derives the release rule at the ports (Row flow and
the C window): a beat of camera A or B is accepted only when the beat three
before it belongs to a row ``m`` below 64, or camera C has sent sensor row
``m - 4`` of that profile, or all of it. The testbench checks every in-order
beat of A and B up to the first case reset. No case stopped camera C alone
for long, so ``boundaries`` now stops camera C for 2,000 ``clk_peak`` cycles at
row 150 of profile 2 (sequence 422). On the RTL the 776 checked beats of
``boundaries`` reach the bound exactly (smallest margin 0 rows). With the
mutant, camera B runs ahead until its own downstream buffers are full::

   camera 1 beat 429 taken at 82887000 with row 154 of profile 2 in its delay, but camera C has sent rows up to 149 only

Mutant 18 holds the select of the core reset bypass at 1, so the core leaves
its reset with the pin instead of two cycles later. The specification now
gives the ``cam_x_tready`` rise after a core reset exactly (Resets): later
than 258 ``clk_core`` cycles and two ``clk_peak`` cycles after the first
``clk_core`` edge that sees ``rst_core_n`` high. The testbench checks it after
the initial reset of every run and after the reset of ``reset_core``. The RTL
rises 1,634.2 ns after that edge against a bound of 1,632.5 ns, and the
mutant at 1,624.2 ns, in all twelve runs::

   tready rose at 1827000, less than 258 clk_core and 2 clk_peak cycles after the clk_core reset

The other five survivors were run with the new checks (all twelve runs of
the mutated build) and pass, and no input was found that changes the ports.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why the ports do not show it
   * - 19 (18 before)
     - The clock of the candidate issue register is inverted.
     - The register loads on the falling edge, so every group reaches the
       lanes one cycle earlier, and the runs end up to two ``clk_core``
       cycles sooner (workload 18,980 cycles against 18,981). Content and order are
       unchanged. The specification states no latency from input to output
       that the ports could resolve to one ``clk_core`` cycle behind the
       ``clk_peak`` crossings, and a figure taken from the RTL would not be
       a rule of the specification.
   * - 92
     - Every issue of ingress B waits for the prefetched next grid row.
     - Ingress B stalls about 20 cycles after each grid-row crossing and
       waits for a third grid row after a fetch. Only its timing changes,
       and ingress B is never the rate limit (the lanes are). ``boundaries``
       crosses grid rows in profiles 1 and 2, with and without the camera C
       pause.
   * - 96
     - ``band_ready`` of ingress B comes up set after a reset or a refetch,
       so ingress B may start a profile before its grid band is loaded.
     - The first B row of a profile leaves delay B only after C rows up to
       57 of that profile are written, which needs A and B row ``base - 7``
       verified (write rule). The refetch starts when the last B row of the
       previous profile leaves the first stage of ingress B, while the
       rectifier and the candidate buffers still hold row ``base - 7``, so
       at least one row of verification (32 cycles at two lanes), a C row
       write, the release and a delay read lie between them. After a reset
       or a grid write, C must first send 58 rows. In the earlier round a
       probe in a scratch copy of the RTL found the first B row of profile 2
       of ``boundaries`` 118 cycles after the profile started, against a
       35-cycle refetch.
   * - 102
     - The end record is completed without camera C's core flags.
     - Camera C's flag queue never holds fewer entries than A's or B's,
       because the rectifier of camera C hands over its last row before the
       window write that releases the last A and B rows. The changed
       condition therefore equals the original in every reachable state.
   * - 110 (109 before)
     - The start pulse of ingress C loses its reset.
     - The extra pulse can come only in the first cycle of a datapath reset.
       With ``test_mode`` low a core reset lasts at least eight cycles and a
       flush at least five ``clk_peak`` cycles, and the egress is held by the
       same reset or flush in that cycle. Only a one-cycle core reset with
       ``test_mode`` high reaches the egress, and the specification gives no
       function in test mode.

The reasons for mutants 96, 102 and 110 come from reading the RTL, and that
for 96 also from the earlier probe, not from a proof. Reading the ingress for
mutant 96 showed that the barrier does not wait for the grid band, as the
specification said, and that each ingress unit holds its first row instead.
The specification now says so (Configuration). The interface description
still names the barrier in its table of requests that meet.

Result
------

.. list-table::
   :header-rows: 1

   * - Draw
     - Commit 11762d4
     - Commit 13a2935
     - Bar
   * - all modules
     - 28 of 30 (93.3%)
     - 29 of 30 (96.7%)
     - 85%
   * - control logic
     - 15 of 20 (75%)
     - 16 of 20 (80%)
     - 70%
   * - survivors
     - 18, 19, 92, 94, 96, 102, 110
     - 19, 92, 96, 102, 110
     -

On commit 13a2935 the testbench passed all twelve runs
(``signoff run --only bench``, 16 of 16 items, 12 s) and coverage passed
(3 of 3 items). The new checks were each seen to fail once, on mutants 94 and
18. Neither was run on the synthesized or final netlists (the gate-level
check of sign-off).

Release 1.1
-----------

The clock gating of release 1.1 (commit 339f487) changed the RTL, and with
it the draw. ``signoff run signoff/tce.toml --only bench,coverage,mutants``
on that RTL passed both bars::

   PASS  mutants      2 of 2 items passed, 349 s
   all      28 of 30 caught (93.3%), bar 85%
   control  16 of 20 caught (80%), bar 70%

Mutants 19, 92, 96 and 102 are those argued above. Mutant 111 is the former
110 (the start pulse of ingress C without its reset). Mutant 7 is new: bit 0
of ``hx3`` reads 1 in lane 0. The lane adds ``hx3`` shifted left by four to
the x numerator and then drops 14 bits, so the mutant moves the numerator by
one step only where the sum lies within 16 of a multiple of 16,384, and the
predicted column by at most one step. The ports show that only where such an
item also sits exactly at the match tolerance. No case of the locked
testbench puts an item there, so this survivor is listed as a weakness of
the testbench; it was argued from the arithmetic, not probed. A first form
of the FIFO words (I13 of the design review) made the mutant proofs
unavailable; the run above is on the corrected form, with the proofs run.

Release 1.2
-----------

The end record of release 1.2 (commit 2f5a82f) changed every case's expected
end records and added four cases (``saturated``, ``saturated_abort``,
``saturated_reset``, ``tolerance``). The sign-off command takes at most
twelve runs, so each new case runs after a 1.1 case of the same kind in one
run (``+test=conflicts,tolerance``). ``signoff run signoff/tce.toml -j 4
--only lock,design,bench,coverage,mutants`` on commit 5e056fc passed::

   PASS  bench        16 of 16 items passed, 18 s
   PASS  coverage     3 of 3 items passed, 18 s
   PASS  mutants      2 of 2 items passed, 464 s
   all      96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent, 1 set aside)
   control  80 % (at least 70), 16 of 20 caught (2 others proved equivalent)

The lock check gave N/A from the work tree, which has no copy of the locked
files beside it. On an export of commit 9dbf10f placed beside such a copy,
``--only lock`` passed (2 of 2 items). ``signoff/tce.limits.toml`` is
unchanged.

The former mutant 7 is now mutant 8, and ``tolerance`` catches it. Its
condition is the rounding step, not the tolerance alone. With bit 0 of
``hx3`` set, the x numerator grows by 16, which moves the prediction by one
column only when the numerator lies within 16 of a multiple of 2^14 and the
product with the reciprocal lies within one step of the next column. Every
match of such a pair then changes its residual, and a C peak exactly at the
tolerance loses or gains the point. In the 1.1 cases ``HX0``, ``HX1`` and
``HX2`` have no low bits, except ``HX1`` in ``random``, so the numerator
rarely or never came near such a step. ``tolerance`` uses an odd ``HX0`` and
chooses its pairs from the model at that step::

   record 0: expected 000018017734001773f9667c last 0, got 0010170160f900155ff9ca96 last 0

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Commit 5e056fc
     - Bar
   * - lines
     - 1,381 of 1,416 (97.53%)
     - 1,386 of 1,421 (97.54%)
     - 90%
   * - branches
     - 519 of 539 (96.29%)
     - 523 of 542 (96.49%)
     - 90%
   * - all modules
     - 28 of 30 (93.3%)
     - 29 of 30 (96.7%)
     - 85%
   * - control logic
     - 16 of 20 (80%)
     - 16 of 20 (80%)
     - 70%
   * - survivors
     - 7, 19, 92, 96, 102, 111
     - 19, 92, 96, 102, 111
     -

The clamp of the residual in the triangulator (error above 4094), never
taken in 1.1, is now covered. The new mutant 7 (the flag's set value stuck
at 1) is caught by ``cut_packet``. No mutant of the draw lies in the flag's
clear or reset, so scratch copies of the RTL were run instead, each with the
testbench of this commit:

.. list-table::
   :header-rows: 1

   * - RTL
     - Runs that fail
     - First failing check
   * - 1.1 egress (``base/rtl``)
     - all twelve
     - ``end record at 26516000: bits 47:32 are 0000, not 0001`` (workload)
   * - 1.1 egress with the revision
     - the three runs with a ``saturated`` case
     - ``flag saturated is 0, but a point record since the previous end record had residual 4094``
   * - flag not cleared by an abort
     - ``reset_peak,saturated_abort``
     - ``flag saturated is 1, but no point record ...``
   * - flag not cleared by an end record
     - ``backpressure,saturated``
     - the same
   * - flag without reset
     - ``reset_core,saturated_reset``
     - the same
   * - flag set by residual 4093
     - the three runs with a ``saturated`` case
     - both forms of the flag check
   * - bit 0 of ``hx3`` set in lane 0 only
     - ``conflicts,tolerance``
     - the record above

Run alone on the 1.1 egress, each new case fails on the revision at its first
end record. The check of global flags of the last aborted end record was seen
to fail once, on a copy of ``saturated_abort`` that expects 8'h01. The
testbench was not run on the synthesized or final netlists after these
changes.

A later case in a run first took its reset release at another clock phase,
and ``cam_x_tready`` then rose 1,629.2 ns after the release edge, against the
bound of 1,632.5 ns (258 ``clk_core`` and two ``clk_peak`` cycles) that the
testbench checks and the specification states. Both rises seen fit 259 core
cycles to the readiness level and one to two ``clk_peak`` cycles through its
synchronizer, by phase, so the bound holds at the phase of every run's first
release (1,634.2 ns) but not at every phase. Later cases now release their
reset at the first case's phase. The bound itself was left as it is, and the
RTL was not read to confirm the count.

The specification now derives the rise from the RTL (edge E, the grid clear
and the readiness synchronizer) as more than 258 ``clk_core`` and two
``clk_peak`` cycles and at most 258 and three after edge E. ``make
reset_phase`` releases ``rst_core_n`` at 136 phases against both clocks,
0.37 ns apart, on the RTL with the kit's cell models, and measured every
rise between 1,633.0 and 1,641.7 ns after E (1,633.0 to 1,647.9 ns after
the release). The 1,629.2 ns reading above was not reproduced there.
``make reset_phase_bad`` narrows the upper end by one ``clk_peak`` cycle
and sees all 136 releases fail it.

Release 2.1
-----------

Mutants 19 and 92 change only the timing of the output. Mutant 19 inverts
the clock of the candidates' issue register, which then loads on the falling
edge, so every group reaches the lanes one cycle earlier. Mutant 92 holds
``crossing`` at 1 in the issue condition of ingress B, so every issue waits
for the prefetched next grid row, and ingress B stops for about 20 cycles
after each grid-row crossing. Ingress B needs at most eight cycles per row
while the lanes take 32 at two lanes, so no traffic lets it set the row rate.

The specification now states the latency of a row on an idle engine
(Latency). It is counted from edge X, the first clk_core edge after the
write pointer of the camera C FIFO moves, two clk_peak edges after the
input takes the beat that ends C sensor row ``r + 63``. That row completes
C row ``r + 60``, whose write releases sensor row ``r + 3`` of A and B, the
row that completes rectified row ``r``. The first record of row ``r`` is
taken at X + 74 + floor(7 / ``LANES``), X + 77 at two lanes. The figure was
derived from a table of the registers on the row's path, read from the RTL:
2 edges to the FIFO's read register, 7 through ingress C, 2 in rectifier C,
2 for the C row write, 2 for the release in the delays, 6 to read the row's
two beats, 7 through ingress A and B, 2 in the rectifiers, 5 in the
candidates up to group 3, which closes A slot 0, 15 through the lane front,
6 for the verify, 2 in select, 16 in the triangulator, 2 in egress and the
edge that takes the record. A probe on a scratch build, outside the
testbench, afterwards found each unit's registers at the table's edges. The
row after a grid-row crossing takes the same 77 cycles on the RTL, because
its grid row was prefetched long before.

The testbench allows one camera C pause per case, and each idle row needs
one, so two cases were added, both generated by ``model/make_cases.py``.
``latency`` has one profile of 64 rows and measures rectified row 0.
``latency_grid`` has one profile of 317 rows and measures rectified row 253,
whose sensor row 256 is the first of grid row 1, so both ingress units cross
on it. Camera C stops before its last row for 300 and 1,000 clk_peak cycles,
the engine finishes every row that it can, and the last C row, which is
empty, then completes the measured row. The rows that complete it carry no
peak, the measured row has a point in A slot 0, and the grids keep the zeros
of the reset. The testbench takes X from its own clocks and the handshake of
camera C's last beat, and fails unless the first record after X is one of
rectified row ``LAST_ROW`` - 63, taken exactly 77 clk_core edges after X.
Both cases run after ``cut_packet``, the shortest run (56 us), which then
takes 204 us, below the longest run
(``reset_core,saturated_reset,reset_core_long``, 310 us).

On commit d7d72e4, ``signoff run signoff/tce.toml --only lock,design,bench
-j 4`` passed, and the latency run printed::

   PASS  bench        16 of 16 items passed, 10 s
   latency of rectified row 0: 77 clk_core cycles after edge X at 62403.125 ns (camera C beat taken at 62377.371 ns), no earlier record
   latency of rectified row 253: 77 clk_core cycles after edge X at 162459.375 ns (camera C beat taken at 162437.371 ns), last earlier record 780 cycles before X

The twelve runs of the same bench, built with the sign-off command's
Verilator options and started with ``+period_ns=5.882``, all passed::

   latency of rectified row 0: 77 clk_core cycles after edge X at 59587.601 ns (camera C beat taken at 59567.371 ns), no earlier record
   latency of rectified row 253: 77 clk_core cycles after edge X at 154381.913 ns (camera C beat taken at 154357.371 ns), last earlier record 881 cycles before X

``signoff run signoff/tce.toml --only lock,design,bench,coverage,mutants
-j 4`` on the same commit passed bench (16 of 16, 20 s), coverage (3 of 3,
lines 97.54%, branches 96.49%) and mutants::

   PASS  mutants      2 of 2 items passed, 471 s
   all      100 % (at least 85), 30 of 30 caught (1 others proved equivalent, 1 set aside)
   control  85 % (at least 70), 17 of 20 caught (2 others proved equivalent)

Both mutants fail the latency run. Mutant 19 fails on rectified row 0, the
first measured row, and the run stops there. Mutant 92 measures 77 cycles on
row 0, which crosses no grid row, and fails on rectified row 253::

   mutant 19: first record of rectified row 0 taken 76 clk_core cycles after edge X at 62403.125 ns, not 77
   mutant 92: first record of rectified row 253 taken 95 clk_core cycles after edge X at 162459.375 ns, not 77

The testbench then took the figure from ``LANES`` as the specification
gives it, and ``make bench_bad`` gained two runs that expect one cycle more
on ``latency`` and one less on ``latency_grid``. Both failed on the RTL
(commit 9c3fdbc)::

   bench_bad: latency_late fails as it must: first record of rectified row 0 taken 77 clk_core cycles after edge X at 5859.375 ns, not 78
   bench_bad: latency_grid_early fails as it must: first record of rectified row 253 taken 77 clk_core cycles after edge X at 58471.875 ns, not 76

.. list-table::
   :header-rows: 1

   * - Draw
     - Commit 5e056fc
     - Commit d7d72e4
     - Bar
   * - all modules
     - 29 of 30 (96.7%)
     - 30 of 30 (100%)
     - 85%
   * - control logic
     - 16 of 20 (80%)
     - 17 of 20 (85%)
     - 70%
   * - survivors
     - 19, 92, 96, 102, 111
     - 96, 102, 111
     -

Mutants 96, 102 and 111 stay survivors, with the arguments given above
(mutant 111 is the former 110). Mutant 111 differs only with ``test_mode``
high, where the specification defines no function. The mutants check tries
a proof of every survivor, and its attempts on these three were still
undecided at their limit in this run. The release run of commit 1b6f9c9
gave the same bars and survivors, and its gate-level runs measured 77 cycles
on both rows on the synthesized and the routed netlists
(``runs/signoff.rst``, section "Release 2.1").
