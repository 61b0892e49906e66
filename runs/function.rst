Function runs: bench, mutants, model
====================================

The sign-off command's own checks, on the RTL of the commits named.

Bench (``signoff run signoff/ddm_top.toml --only lock,design,bench``, commit dc841cc, and
again on 49070f0): 17 of 17 items pass, with these figures.

.. code-block:: text

   PASS  bench        17 of 17 items passed, 99 s
           note: no run toggles the clock clk_test
   figures: bench_otuc_gbps=106.34 bench_cycles=5227 bench_capacity_gbps=136.05

The runs took 41 s together on a machine loaded with placement and mutant runs, and 43 s
after the mutant cases below were added, over the 40 s that the sign-off command asks for.
The ``deskew`` run is the longest (about 11 s) and the place to cut. This is open.

Mutants (``--only mutants``). On commit e51051b (1,214 s on 6 cores) both bars were met
with nine survivors. On the current RTL with the bench of commit f2b16f2 the draw caught
28 of 30 and 16 of 20 in control logic, with six survivors. The bench then gained four kinds
of case (each lane overflowing alone, restarts at the end of a superframe with 33 blocks,
superframe lengths that are not a multiple of eight, and a wrong block through every
dematcher of every lane), and a second run (988 s) caught 29 of 30 and 18 of 20.

.. code-block:: text

   PASS  mutants      3 of 3 items passed, 988 s
     survivor 18 (all): rtl/ddm_sram.sv:13: ren_odd stuck at 1 at pin ren_in of u_sram_odd.u_ram
     survivor 93 (control): rtl/ddm_rd_ctrl.sv:123: u_wr_sync.rst_n stuck at 1
     survivor 109 (control): rtl/ddm_dematcher.sv:338: '!rst_n || flush' stuck at 0 for normalize_continue

.. list-table::
   :header-rows: 1

   * - Survivor
     - Why no port shows it
   * - 18
     - extra SRAM reads that nothing uses: power only
   * - 93
     - during any reset of the buffer logic the write side holds its Gray pointer at zero,
       so this synchronizer fills with zeros within two cycles, and the restart handshake
       that follows clears its copies again before any read decision
   * - 109
     - not explained; every reset and flush run passes with it. It stays listed as a
       weakness of the bench until a test shows it or a proof shows it changes nothing

Killed by the new cases: 6 (one lane's drop report lost, by the single-lane overflows), 94
(a start tag lost in dematcher 6, by the odd superframe lengths), 101 (a wrong-composition
flag inverted in one dematcher, by the wrong block through every dematcher).

Reference model (``python3 model/test_model.py``): 13 of 13 checks pass in about 26 s,
among them 19,680 round trips over all 9,840 allowed compositions.

Murphi (``make model``): the reassembly model explores 13,180,755 states in about 90 s and
the configuration model 79,964 states in 1 s, with no error, for the fixed protocols
(Bravoite-DDM model checking).

Top synthesis (flow/synth.tcl with the lane as a black box, commit 12ef1b0): 22,856 cells,
of which about 2,100 are buffers that synthesis inserted. The standard cells take about
3,040 um2 and the 16 SRAMs 4,403 um2. The plan had 15,000 cells and 1,500 to 2,000 um2.

Coverage and bench time
-----------------------

Coverage (``signoff run signoff/ddm_top.toml --only coverage -j 4`` and the same on
signoff/ddm_lane.toml with ``-j 2``) on the RTL of commit 10700ff, first with the bench of
that commit and then with the changes below. Both levels were above the bar of 90% already.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines before
     - Lines after
     - Branches before
     - Branches after
   * - ddm_top
     - 99.53% (847 of 851)
     - 99.77% (849 of 851)
     - 99.75% (400 of 401)
     - 100% (401 of 401)
   * - ddm_lane
     - 96.52% (305 of 316)
     - 100% (316 of 316)
     - 95.56% (129 of 135)
     - 100% (135 of 135)

No run missed a marker in the CHECK state, which the specification sends back to HUNT
(Bravoite-DDM specification, Alignment and lock). The lane's only run was the workload, so
at the lane level no marker was ever missed and LOCK_GOOD was never 0 either.

.. code-block:: text

   rtl/ddm_align.sv:196    ddm_align    elsif    if (!window_match) begin

The ``lock_loss`` run now ends with that case. It applies LOCK_GOOD 1 with a new marker and
corrupts the second new marker in lane 0, so lane 0 hunts again and locks two superframes
after the others. The output must resume exactly at the third superframe with the new
marker, and no lock loss is counted. With the marker left intact the same check fails
(``output resumes at superframe 31, expected 33``). The lane's bench also runs
``lock_loss`` now, which brings the lane to 100%. The two top lines still open are the
clk_test retiming flop in ddm_scan_io, which no bench run clocks.

The runs were also shortened. Where the next step interrupts the output anyway, the bench now
waits for the output to resume instead of one or two whole superframes more. The deskew run
waits for its lanes to line up instead of two superframes. The restart sweep starts at a lead
of 28 words, so it has 26 steps instead of 30, and the four steps left out all fell well after
the output had started. The stops wait 300 clk_dsp cycles for the last blocks instead of 600,
and every run starts its lanes two data blocks ahead of their first marker instead of four
blocks into the superframe. The overflow run locks with LOCK_GOOD 0. No checked case was
dropped.

The table gives the simulated time of each run and its CPU time with the eleven runs four at
a time, both benches built by the sign-off command and run back to back on a shared machine.

.. list-table::
   :header-rows: 1

   * - Run
     - Simulated before (us)
     - Simulated after (us)
     - CPU before (s)
     - CPU after (s)
   * - workload
     - 6.1
     - 6.0
     - 1.4
     - 1.5
   * - capacity
     - 5.5
     - 5.3
     - 1.4
     - 1.4
   * - overflow
     - 21.0
     - 19.2
     - 5.9
     - 4.4
   * - reset_dsp
     - 21.7
     - 17.2
     - 4.7
     - 3.6
   * - reset_otn
     - 27.4
     - 20.6
     - 5.9
     - 5.3
   * - reset_apb
     - 10.3
     - 8.3
     - 2.7
     - 1.8
   * - marker
     - 15.3
     - 13.6
     - 3.9
     - 2.8
   * - lock_loss
     - 13.3
     - 14.3
     - 2.9
     - 3.7
   * - comp_err
     - 10.8
     - 9.6
     - 1.9
     - 2.1
   * - apb
     - 8.9
     - 8.6
     - 1.3
     - 1.5
   * - deskew
     - 48.1
     - 36.6
     - 11.2
     - 9.2
   * - total
     - 188.4
     - 159.3
     - 43.2
     - 37.3

The CPU times move by 10 to 20% with the load on the machine. Three such pairs gave 46.7,
38.6 and 43.2 s before and 35.1, 34.7 and 37.3 s after. The sign-off command itself reported
39.0 s with ``-j 4`` and 34.0 s with ``-j 6`` in the CI sequence below, without its note on
runs over 40 s. The workload figures moved with the shorter start-up: bench_otuc_gbps is now
106.18 and bench_cycles 5065.

With the new bench, ``signoff run signoff/ddm_top.toml --only lock,design,bench,mutants -j 6``
passes (mutants 766 s) and ``signoff run signoff/ddm_lane.toml --only lock,design,bench -j 2``
passes with both lane runs. The mutant draw is the one of commit 10700ff, which caught 29 of
30 and 19 of 20 with the old bench as well, with the same two survivors.

.. code-block:: text

   PASS  mutants      3 of 3 items passed, 766 s
     survivor 19 (all): rtl/ddm_sram.sv:13: g_buffer[1].u_rd_ctrl.ren_odd stuck at 1 at pin ren_in of g_buffer[1].u_sram_odd.u_ram
     survivor 93 (control): rtl/ddm_rd_ctrl.sv:123: g_buffer[0].u_rd_ctrl.u_wr_sync.rst_n stuck at 1

Survivor 19 is the extra-read case of survivor 18 above, on another lane's SRAM, and 93 is
unchanged. The earlier survivor 109 (normalize_continue) is not in this draw.

Lock loss, FILL_TARGET and snapshot mends
-----------------------------------------

Commit a71c7ab mends three faults of the RTL, and the bench gained a check for each, each
folded into an existing run, since the bench already has its twelve. Each check was run on
the RTL before the mend (aa2d4c9) and fails there:

.. list-table::
   :header-rows: 1

   * - Run
     - Check
     - On the RTL before the mend
   * - ``lock_loss``
     - 14-block superframes (SF_BLOCKS 13, LOCK_GOOD 0, LOCK_BAD 1, DESKEW_WINDOW 32), one
       label of lane 6's marker changed; every block after the restart is checked in order,
       and again with LOCK_GOOD 2
     - expected superframe 44 block 1 lane 6, got a block whose signs say superframe 45
       block 1 lane 6
   * - ``overflow``, ``apb``
     - FILL_TARGET written as 250 reads 128, and at 80% valid no overflow, restart or alarm
       follows; all ones and 129 read 128, 127 reads 127
     - FILL_TARGET written as 250: 0x034 reads 000000fa, expected 00000080; sts_alarm rises
       1.7 us later at 80% valid
   * - ``reset_dsp``, ``reset_otn``
     - a short reset pulse of the run's domain at 40 positions from 0.2 to 45.1 ns after a
       SNAPSHOT write; each snapshot completes within 30 clk_apb cycles with the counts from
       before or from after the reset, and the RTL's invariant fails a domain that takes the
       counts twice for one request
     - with only the invariant added to the earlier RTL: clk_dsp took the snapshot counts
       twice for one request (``reset_dsp``), clk_otn took the snapshot counts twice for one
       request (``reset_otn``)

At the ports the snapshot fault looks like a snapshot run again after the reset, which the
mended RTL does on purpose, so only the invariant tells them apart. The invariant is
simulation code, and mutants run without it.

The overflow run's earlier rounds relied on targets above 128 to overflow. They now run at
full-rate input, and the single-lane rounds lead by 55 blocks. The bench took 31.2 s
(rtl_simulation_s) on the mended RTL, under the 40 s that the sign-off command asks for, on a
loaded machine.

The lane's sign-off mutant run of release 1.2 left survivor 3, the cfg write's flush stuck at
0 in the new ``flush | sts_lock_lost``, since none of the lane's runs applied a configuration
while a superframe start was inside the lanes. ``lock_loss`` now applies the configuration
with every lane's start block in its dematchers and requires the output to resume at the next
whole superframe. With the flush cut by hand the run fails ("output resumes at superframe 51,
whose start blocks were in the lanes when the apply reached them"), and the lane's
``--only mutants`` run caught 28 of 30 and 17 of 20, survivor 3 among the caught.

The top's mutant run of release 1.2 caught 29 of 30 and 18 of 20, with three survivors:

.. code-block:: text

   survivor 20 (all): rtl/ddm_sram.sv:13: g_buffer[1].u_rd_ctrl.ren_odd stuck at 1 at pin ren_in of g_buffer[1].u_sram_odd.u_ram
   survivor 93 (control): rtl/ddm_rd_ctrl.sv:123: g_buffer[0].u_rd_ctrl.u_wr_sync.rst_n stuck at 1
   survivor 104 (control): rtl/ddm_status_cdc.sv:194: u_status_cdc.otn_settle[0] inverted

Survivors 20 and 93 are the earlier ones. Survivor 104 is a miss of the bench that stays
open: with the settle bit inverted, the clk_otn end arms on the synchronizer's refill after
its reset and can take the counts again for a request from before the reset, which is the
fault that the mend removes. The ports show no difference in a zero-delay simulation, and the
invariant that shows it does not run under mutants.
