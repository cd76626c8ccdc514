Release 3.3
===========

Release 3.3 is commit 4c372da. It changes the RTL of both parts: ``csr``
acknowledges ``CTRL`` with ``swap`` at 1 only once the swap has acted, and
the register port keeps an access outstanding through the edge at which the
host sees ``reg_ack``, so a rise of ``reg_req`` there starts nothing (review
table, section Release 3.3, R1). The block bench holds both at both sizes,
with each access's acknowledge edge (runs sw33b, sw33 and sw33alt). Both
parts were laid out again from the RTL by the main flow. ``turaco_rte`` now
takes own memory clock drivers, as ``turaco_rte6`` has since release 3.2,
and a tree of BUFx8 and BUFx12f (R5); a new placement step keeps input
ports' loads behind their port buffers (R3).

The layouts were chosen in these development runs:

.. list-table::
   :header-rows: 1

   * - Run
     - ``turaco_rte``
     - core_clk skew, SS and FF
     - What decided it
   * - rte33a
     - shared hook-up of release 2.0
     - 66.6 ps, 53.3 ps
     - trajectory macro pins last; own drivers tried next
   * - rte33b
     - own drivers
     - 40.7 ps, 28.2 ps
     - sign-off s33b failed ``port_buffers``: the reg_clk reset
       synchroniser's first stage hung on ``rst_n`` beside its port buffer
   * - rte33c
     - own drivers, port-load step
     - 25.3 ps, 27.8 ps
     - 782 core_clk buffers (BUFx4f leaves of about 24 sinks); logic power
       19.27 mW against the 19.0 mW goal (s33)
   * - rte33d
     - own drivers, port-load step, BUFx8 and BUFx12f tree
     - 45.7 ps, 29.0 ps
     - 463 buffers; release 3.3's layout
   * - rte6g
     - ``turaco_rte6`` on release 3.3's RTL, unchanged settings
     - 56.2 ps, 27.5 ps
     - release 3.3's layout; the port-load step leaves it as it is (x6g)

A first release run, release33, started from a fresh clone of commit
c6d114d at 03:43 UTC and was stopped during ``turaco_rte``'s sign-off when
the power of rte33c was found over its goal. No verdict came from it.

Run release33b built the release from a fresh clone of commit 4c372da with
history, an empty build folder and an empty home folder, from 04:51 UTC on
2026-12-27, with the locked limits beside the clone and 90 GB free. To fit
the session it ran the two halves of ``make signoff`` side by side, ``make
signoff-level`` for each part on 7 threads, each followed by its ``make
handoff-level``; the first attempt ran them one after the other and was
restarted this way after 8 minutes.

.. code-block:: text

   make signoff-level LEVEL=turaco_rte6     killed at 34 min 27 s (05:25:54)
   make signoff-level LEVEL=turaco_rte      exit 2, 68 min 17 s (05:59:44)
   make handoff-level LEVEL=turaco_rte6     exit 0, 30 min 0 s
   make own-checks (less latency) turaco_rte6   exit 0, 5 min 15 s
   make own-checks (less latency) turaco_rte    exit 0, 5 min 32 s
   make handoff-level LEVEL=turaco_rte      exit 0 (about 06:31)
   signoff run signoff/turaco_rte.toml --record (run rec33)
                                            stopped at 24 min 57 s (06:29:06)
   signoff run signoff/turaco_rte6.toml --release
                                            stopped after 34 min (06:29)

``turaco_rte6``'s half was killed by the kernel for memory at 05:25, during
its sign-off's equivalence, while the development benches and a CI run
(ci34) shared the machine. CI and the benches were stopped. Its own checks
then ran by hand in the clone (the latency check ran in ``make
handoff-level``). Its ``--release`` run, meant as its whole sign-off, was
stopped unfinished (below).

``make signoff-level`` held each part's final DEF to release 3.3's SHA-256
(``6_final.def: OK`` for both) and ``turaco_rte`` to the rebuilt release
1.2 layout (``start-check``: ``6_final.def: OK``).

.. code-block:: text

   turaco_rte (make signoff-level)
   PASS  bench        17 of 17 items passed
   PASS  coverage     5 of 5 items passed      1,302 of 1,302 lines, 675 of 676 branches
   PASS  mutants      2 of 2 items passed      26 of 30, 20 of 20 in control logic
   PASS  gatesim      24 of 24 items passed
   PASS  frozen       4 of 4 items passed
   PASS  goals        7 of 7 items passed      power 53.14 mW, logic 18.32 mW
   FAIL  record       18 of 19 items passed
         fail wire_length_um: 3.5066e+05, recorded as 3.5843e+05 (within 7.17e+03)
   SIGNOFF FAIL turaco_rte (not signed off): 29 passed; failed: record
   clock-check SS func: core_clk_skew_ps 45.7 (FF 29.0), PASS in every mode and corner
   clock-table final SS: sinks 9243: late 221.0 to 266.8 ps, skew 45.8 ps
   final-layout-check: PASS (SLVT 0 of 53,991 cells, M7 35.1%)
   scan-flush: PASS (9,615 scan flops)
   macro-paths SS: PASS   (and FF)
   latency-report: SS worst 15.586 ns, 20 cycles; FF 15.403 ns, 20 cycles; RTL 15.208 ns, 19 cycles; PASS
   views: 55 checks, 0 failed (minimum period 779.1 ps SS)

   turaco_rte6
   make signoff-level: killed for memory during the sign-off, after equiv
   fourstate: PASS
   clock-check SS func: core_clk_skew_ps 56.2 (final layout; FF 27.5), PASS in every mode and corner
   clock-table final SS: sinks 12527: late 217.7 to 273.9 ps, skew 56.2 ps
   final-layout-check: PASS (SLVT 0 of 76,193 cells)
   scan-flush: PASS
   macro-paths SS: PASS   (and FF)
   latency-report: SS worst 15.615 ns, 20 cycles; FF 15.435 ns, 20 cycles; PASS
   views: 55 checks, 0 failed (minimum period 778.2 ps SS)

Final DEF hashes (SHA-256), held by ``flow/release_3_3_turaco_rte.sha256``
and ``flow/release_3_3_turaco_rte6.sha256``:

.. code-block:: text

   95a5e3cc2dff35cef80d0afd732bc5db6a01f9c5a9b29aa55b7a537b83199ffb  turaco_rte, base/6_final.def
   8ddbf0202724b9d8225bb02974c30bf4348733deeda55062a3fa30f0fd0fb9cd  turaco_rte6, eco/6_final.def

Sign-off's figures: ``turaco_rte`` setup +27.6 ps, hold +11.7 ps at FF,
power 53.14 mW (logic 18.32 mW), IR drop 2.50% on VSS, die 29,113 um2;
``turaco_rte6`` as runs s6g and b6g (setup +27.8 ps, hold +12.0 ps, power
60.99 mW, IR drop 2.13% on VSS, die 34,316 um2).

The record check compares a run's main figures with ``runs/signoff.csv``.
Its ``turaco_rte`` rows were release 2.0's, and the new layout's wire is
2.2% shorter, past the 2% allowed. A whole sign-off with ``--record`` rewrites
the record (``--release`` refuses ``--record``: "CI and releases compare
figures with the record; write it in a run of your own"). Run rec33 started
it in the clone at 06:04 and was stopped unfinished at 06:29 to end the
session, with ``turaco_rte6``'s ``--release`` run, which had reached
``lvs``. ``turaco_rte``'s ``--release`` run was not started. ``tb/pending``
then listed the record miss as the row ``turaco_rte:record:wire_length_um``.
In release33b every other check of ``turaco_rte``'s sign-off passed, and its
own checks and views passed. ``turaco_rte6``'s sign-off did not finish
there; its own checks and views passed, and its final DEF was rte6g's byte
for byte.

CI run ci34, on a clean clone of 4c372da with an empty home, passed its
first 6 steps (model, vectors, unit benches, gate test, both parts' bench)
and was stopped during the flow steps at 05:43, when the release run was
short of memory. CI run ci35, on a clean clone of 119a0f2 (the records
after 4c372da) with an empty home, alone on the machine from 06:34, had
passed 10 of its 15 steps with none failed when the session ended:
``turaco_rte6``'s flow steps and the coverage and mutants step had no
result yet.


Run rec33b made the whole sign-off of ``turaco_rte`` with ``--record`` in
release33b's clone (commit 4c372da, rte33d's final layout), alone on the
machine, from 08:08 to 08:35 UTC on 2026-12-27 (26 min 52 s). Its other 29
checks passed with the items of release33b's sign-off, and it wrote 17
figures into ``runs/signoff.csv``:

.. code-block:: text

   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS turaco_rte: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Commit 6bc813e holds that record and takes the row
``turaco_rte:record:wire_length_um`` out of ``tb/pending``. The rows that
changed:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0's record
     - Release 3.3's record (rec33b)
   * - wire_length_um
     - 358,432
     - 350,663
   * - cell_area_um2
     - 8,494.12
     - 8,385.38
   * - synth_cells
     - 47,394
     - 47,687
   * - setup_slack_ns
     - 0.027446
     - 0.027622
   * - hold_slack_ns
     - 0.008906
     - 0.011718
   * - power_mw
     - 53.4117
     - 53.1363
   * - logic_power_mw
     - 18.5903
     - 18.318

Run release33c built commit 6bc813e from a fresh clone with history, an
empty build folder and an empty home folder, with the locked limits beside
the clone, alone on the machine, from 08:35 UTC on 2026-12-27 on 8 threads.
``make signoff`` ran the two parts one after the other, and the two
``--release`` runs followed one after the other:

.. code-block:: text

   make signoff NUM_CORES=8      exit 0, 154 min 7 s
   make handoff NUM_CORES=8      exit 0, 34 min 45 s
   signoff run signoff/turaco_rte.toml --release --out build/signoff/release
                                 exit 0, 29 min 31 s
   signoff run signoff/turaco_rte6.toml --release --out build/turaco_rte6/signoff/release
                                 exit 1, 50 min 55 s

``make signoff`` rebuilt release 1.2 from its snapshot (``start-check``:
``6_final.def: OK``), held each part's final DEF to release 3.3's SHA-256
(``6_final.def: OK`` for both), and ran each part's whole sign-off and own
checks. The sign-off items of ``turaco_rte`` equal those of release33b but
for ``record``, and those of ``turaco_rte6`` equal runs s6g and b6g but for
the bench cases that s6g ran with the old bench. The own checks of both
parts gave the same lines as in release33b.

.. code-block:: text

   turaco_rte
   PASS  bench        17 of 17 items passed
   PASS  coverage     5 of 5 items passed      1,302 of 1,302 lines, 675 of 676 branches
   PASS  mutants      2 of 2 items passed      26 of 30, 20 of 20 in control logic
   PASS  gatesim      24 of 24 items passed
   PASS  goals        7 of 7 items passed      power 53.14 mW, logic 18.32 mW
   PASS  record       19 of 19 items passed
   SIGNOFF PASS turaco_rte: 30 passed; not applicable: antenna, rebuilt, levels, faults
   clock-check SS func: core_clk_skew_ps 45.7 (final layout; FF 29.0), PASS in every mode and corner
   final-layout-check: PASS (SLVT 0 of 53,991 cells, M7 35.1%)
   scan-flush: PASS (3,166 cycles)
   latency-report: SS worst 15.586 ns, 20 cycles; FF 15.403 ns, 20 cycles; RTL 15.208 ns, 19 cycles; PASS
   macro-paths SS: PASS   (and FF)
   views: 55 checks, 0 failed (minimum period 779.1 ps SS)
   SIGNOFF PASS turaco_rte: 30 passed; not applicable: antenna, rebuilt, levels, faults
               (--release)

   turaco_rte6
   OPEN  mutants      1 of 2 items passed      25 of 30 caught (at least 85%) [open: the row turaco_rte6:mutants]
   PASS  bench        17 of 17 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  goals        5 of 5 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF OPEN turaco_rte6 (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
   clock-check SS func: core_clk_skew_ps 56.2 (final layout; FF 27.5), PASS in every mode and corner
   final-layout-check: PASS (SLVT 0 of 76,193 cells, M7 33.4%)
   scan-flush: PASS (4,270 cycles)
   latency-report: SS worst 15.615 ns, 20 cycles; FF 15.435 ns, 20 cycles; RTL 15.208 ns, 19 cycles; PASS
   macro-paths SS: PASS   (and FF)
   views: 55 checks, 0 failed (minimum period 778.2 ps SS)
   FAIL  mutants      1 of 2 items passed      25 of 30 caught (at least 85%)
   SIGNOFF FAIL turaco_rte6 (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
               (--release)

Sign-off's figures: ``turaco_rte`` setup +27.6 ps, hold +11.7 ps at FF,
power 53.14 mW (logic 18.32 mW), die 29,113 um2, wire 350,663 um;
``turaco_rte6`` setup +27.8 ps, hold +12.0 ps, power 60.99 mW, die 34,316
um2, wire 483,520 um (run release33c).

``turaco_rte`` is signed off in release 3.3: ``make signoff`` and
``--release`` gave ``SIGNOFF PASS`` on rte33d's final layout, and its own
checks and 55 view checks passed.

``turaco_rte6`` is not signed off. Its sign-off is ``SIGNOFF OPEN`` on the
row ``turaco_rte6:mutants`` alone, 25 of 30 mutants at six against a bar of
26 (18 of 20 in control logic), and ``--release`` fails on that row alone.
Every other check, its own checks and its 55 view checks passed.

The landing's checks passed on a fresh clone of commit 1039246 (these
records) with an empty home folder, alone on the machine after release33c
(run ci36): ``bash .ci/run`` gave 15 passed, 0 failed in 37 min 45 s, both
parts' lock, design, bench, coverage and mutants (``turaco_rte6``'s open on
the pending row), and each part's flow through global placement with the
layout check, ``--early`` and equivalence.

Release 3.2
===========

Release 3.2 is commit c413780. It gives ``turaco_rte6`` a new clock hook-up
and final layout: each memory clock gate pair, the lone gate and the ungated
oscillator file get a clock buffer of their own, on the tree net and of the
cell that their arrival at the tree stage chooses (review table, C1; Turaco-RTE6
runs, section Clock respin). The datapath unit bench now holds the
capture-buffer slot count and grant margins at both sizes (S1), and the
motion engine's unit case 5 its acknowledges (S2). The RTL of both parts is
that of release 3.0, and ``turaco_rte``'s layout is release 2.0's. Before
the run, old scratch folders outside the repository were removed, leaving
67 GB free on the disk and 46 GB of memory. Run release32 built the release
from a fresh clone of that commit with history, an empty build folder and an
empty home folder, from 15:31 UTC on 2026-12-26 on 8 threads, with the
locked limits beside the clone. The two ``--release`` runs ran one after the
other:

.. code-block:: text

   make signoff NUM_CORES=8      exit 0, 47 min 30 s
   make handoff NUM_CORES=8      exit 0, 10 min 5 s
   signoff run signoff/turaco_rte.toml --release --out build/signoff/release
                                 exit 0, 14 min 50 s
   signoff run signoff/turaco_rte6.toml --release --out build/turaco_rte6/signoff/release
                                 exit 1, 15 min 21 s

``make signoff`` rebuilt release 1.2 from a snapshot of commit cbe8af6, with
1.1 and 1.0 inside it, and held it to its SHA-256 (``6_final.def: OK``). For
each part it then synthesised the RTL, ran the flow to the final layout, held
the final DEF to its release's SHA-256 (``make release-check``:
``6_final.def: OK`` for both, ``turaco_rte`` to release 2.0's and
``turaco_rte6`` to release 3.2's), ran the whole sign-off and then the own
checks, the new core_clk sink table among them.

.. code-block:: text

   turaco_rte
   PASS  bench        17 of 17 items passed
   PASS  coverage     5 of 5 items passed
   PASS  mutants      2 of 2 items passed
   PASS  frozen       4 of 4 items passed
   PASS  goals        7 of 7 items passed
   SIGNOFF PASS turaco_rte: 30 passed; not applicable: antenna, rebuilt, levels, faults
   fourstate: PASS (N_SCAT 4, ID 52544503)
   clock-check SS func: core_clk_skew_ps 57.1 (final layout; FF 45.8), PASS in every mode and corner
   clock-table final SS: sinks 9243: late 221.2 to 278.4 ps, skew 57.2 ps
   final-layout-check: PASS (SLVT 0 of 55,598 cells)
   scan-flush: PASS
   latency-report: SS worst 15.615 ns, 20 cycles; FF 15.403 ns, 20 cycles; RTL 15.208 ns, 19 cycles; PASS
   macro-paths SS: PASS   (and FF)
   views: 55 checks, 0 failed
   SIGNOFF PASS turaco_rte: 30 passed; not applicable: antenna, rebuilt, levels, faults
               (--release)

   turaco_rte6
   PASS  bench        17 of 17 items passed
   PASS  coverage     5 of 5 items passed
   OPEN  mutants      1 of 2 items passed    25 of 30 caught [open: the row turaco_rte6:mutants]
   PASS  goals        5 of 5 items passed
   SIGNOFF OPEN turaco_rte6 (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
   fourstate: PASS (N_SCAT 6, ID 52543601)
   clock-check SS func: core_clk_skew_ps 42.2 (final layout; FF 19.6), PASS in every mode and corner
   clock-table final SS: sinks 12527: late 233.0 to 275.2 ps, skew 42.2 ps
   final-layout-check: PASS (SLVT 0 of 76,470 cells)
   scan-flush: PASS
   latency-report: SS worst 15.608 ns, 20 cycles; FF 15.417 ns, 20 cycles; RTL 15.208 ns, 19 cycles; PASS
   macro-paths SS: PASS   (and FF)
   views: 55 checks, 0 failed
   FAIL  mutants      1 of 2 items passed
   SIGNOFF FAIL turaco_rte6 (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
               (--release)

Final DEF hashes (SHA-256): ``turaco_rte``'s is release 2.0's, and
``turaco_rte6``'s is rte6f's, held by ``flow/release_3_2_turaco_rte6.sha256``.
Release 3.0's ``turaco_rte6`` hash, 4ce1ede8...2aae66, stays in
``flow/release_3_0_turaco_rte6.sha256`` for the old layout.

.. code-block:: text

   77b285374c6d6bede693b5237c64186ced7d5b39d694a4efe09a0041215bf633  turaco_rte, base/6_final.def
   bab3877f2ec9ef88e47718099721a038a32286cca32e12ce861e2ccfd77d0e5e  turaco_rte6, eco/6_final.def

``turaco_rte6``'s core_clk sink table (``make clock-table``), before (3.0's
layout, run ct30) and after (release32, as rte6f):

.. list-table::
   :header-rows: 1

   * - Stage
     - 3.0, SS
     - 3.2, SS
     - 3.0, FF
     - 3.2, FF
   * - tree stage
     - 238.8 to 317.8 ps, 79.0 ps
     - 252.1 to 287.3 ps, 35.2 ps
     - 142.9 to 200.0 ps, 57.1 ps
     - 147.9 to 172.1 ps, 24.2 ps
   * - global route
     - 249.9 to 327.6 ps, 77.7 ps
     - 253.5 to 296.1 ps, 42.6 ps
     - 140.2 to 204.2 ps, 64.0 ps
     - 143.4 to 178.4 ps, 35.0 ps
   * - final layout
     - 222.8 to 298.8 ps, 76.0 ps
     - 233.0 to 275.2 ps, 42.2 ps
     - 132.6 to 178.1 ps, 45.5 ps
     - 139.5 to 159.4 ps, 19.9 ps

The own clock check on the final layout reads 42.2 ps at SS and 19.6 ps at
FF, against 76.0 and 45.4 ps in release 3.0; it leaves out three write
clock pins that the table lists. Sign-off's figures: ``turaco_rte`` setup
+27.4 ps, hold +8.9 ps, power 53.41 mW, die 29,113 um2, as in release 3.1;
``turaco_rte6`` setup +31.6 ps (was +30.4), hold +10.8 ps (was +12.4), power
61.43 mW (was 61.38), IR drop 2.13% on VSS, die 34,316 um2 (run release32).

``turaco_rte`` is signed off in release 3.2: its final DEF is release 2.0's
byte for byte, and ``--release`` passed with nothing open.

``turaco_rte6`` is not signed off. ``--release`` fails on the row
``turaco_rte6:mutants`` of ``tb/pending`` alone: 25 of 30 mutants caught at
six against a bar of 26, 19 of 20 in control logic, the survivors of release
3.1 (runs slot33m and release32). The datapath unit bench catches the
changes of survivors 27 and 29 (run slot33alt), but the mutants check runs
the block bench alone. Every other sign-off check passed, every own check
passed, and the hand-off views passed 55 of 55. Its core_clk skew at SS is
42.2 ps, 37.8 ps inside the 80 ps limit.

The landing's checks passed on a fresh clone of the release commit with an
empty home folder, alone on the machine after release32 (run ci33): ``bash
.ci/run`` gave 15 passed, 0 failed in 14 min 7 s. It ran the model, the
vectors, the unit benches with the new slot and acknowledge checks, the gate
test, both parts' lock, design, bench, coverage and mutants (``turaco_rte6``'s
open on the pending row), and each part's flow through global placement with
the layout check, ``--early`` and equivalence. An earlier CI run on 08a7fbf,
the flow, scripts and benches before the documents, gave the same 15 passed
in 13 min 17 s (run ci33a).

Release 3.1
===========

Release 3.1 is commit e98a734. It changes the bench and the documents only:
host timing cases in the ``regport`` run and case 5 of the motion engine's
unit bench, the capture-buffer slot count as the RTL grants it, a one-page
README and integration notes that lead with the parts as they are (review
table, Q1 and Q2). The RTL, the flow and both parts' layouts are those of
release 3.0. Run release31 built it from a fresh clone of that commit with
history, an empty build folder and an empty home folder, from 11:37 UTC on
2026-12-26 on 8 threads, with the locked limits beside the clone:

.. code-block:: text

   make signoff NUM_CORES=8      exit 0, 53 min 9 s
   make handoff NUM_CORES=8      exit 0, 11 min 6 s
   signoff run signoff/turaco_rte.toml --release --out build/signoff/release
                                 exit 0, 12 min 4 s
   signoff run signoff/turaco_rte6.toml --release --out build/turaco_rte6/signoff/release
                                 exit 1, 20 min 1 s

The first pair of ``--release`` runs ran side by side, as in release 3.0,
and stopped when the disk filled: ``turaco_rte``'s with exit 1 ("No space
left on device") after 8 min 11 s, ``turaco_rte6``'s with exit 137 after 3
min 55 s, when the kernel killed a 7.5 GB sign-off process for memory.
Neither gave a verdict. Old scratch folders outside the
repository were removed, and both runs were made again in the same clone,
one after the other; the times above are theirs. ``make signoff`` and ``make
handoff`` had ended before the disk filled.

``make signoff`` rebuilt release 1.2 from a snapshot of commit cbe8af6, with
1.1 and 1.0 inside it, and held it to its SHA-256 (``6_final.def: OK``). For
each part it then synthesised the RTL, ran the flow to the final layout, held
the final DEF to release 3.0's SHA-256 (``make release-check``:
``6_final.def: OK`` for both), ran the whole sign-off with the new bench and
then the own checks.

.. code-block:: text

   turaco_rte
   PASS  bench        17 of 17 items passed
   PASS  coverage     5 of 5 items passed
   PASS  mutants      2 of 2 items passed
   PASS  frozen       4 of 4 items passed
   PASS  goals        7 of 7 items passed
   SIGNOFF PASS turaco_rte: 30 passed; not applicable: antenna, rebuilt, levels, faults
   fourstate: PASS (N_SCAT 4, ID 52544503)
   clock-check SS func: core_clk_skew_ps 57.1 (final layout), PASS in every mode and corner
   final-layout-check: PASS (SLVT 0 of 55,598 cells)
   scan-flush: PASS (9,615 scan flops, 0 wrong)
   latency-report: PASS (SS worst 15.615 ns, FF 15.403 ns, 20 cycles; RTL 15.208 ns, 19)
   macro-paths SS: PASS   (and FF)
   views: 55 checks, 0 failed
   SIGNOFF PASS turaco_rte: 30 passed; not applicable: antenna, rebuilt, levels, faults
               (--release)

   turaco_rte6
   OPEN  mutants      1 of 2 items passed    25 of 30 caught [open: the row turaco_rte6:mutants]
   PASS  bench        17 of 17 items passed
   PASS  goals        5 of 5 items passed    (die_area_um2 34316)
   SIGNOFF OPEN turaco_rte6 (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
   fourstate: PASS (N_SCAT 6, ID 52543601)
   clock-check SS func: core_clk_skew_ps 76.0 (final layout; limit 80), PASS in every mode and corner
   final-layout-check: PASS (SLVT 0 of 76,656 cells)
   scan-flush: PASS (12,899 scan flops, 0 wrong)
   latency-report: PASS (SS worst 15.602 ns, FF 15.413 ns, 20 cycles; RTL 15.208 ns, 19)
   macro-paths SS: PASS   (and FF)
   views: 55 checks, 0 failed
   FAIL  mutants      1 of 2 items passed    25 of 30 caught (at least 85%)
   SIGNOFF FAIL turaco_rte6 (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
               (--release)

Final DEF hashes (SHA-256), those of release 3.0:

.. code-block:: text

   77b285374c6d6bede693b5237c64186ced7d5b39d694a4efe09a0041215bf633  turaco_rte, base/6_final.def
   4ce1ede88e45959164b3a4b591208f572dcdb156512ef03c3a405720ac2aae66  turaco_rte6, eco/6_final.def

Sign-off's figures equal release 3.0's: ``turaco_rte`` setup +27.4 ps, hold
+8.9 ps, power 53.41 mW, die 29,113 um2; ``turaco_rte6`` setup +30.35 ps,
hold +12.4 ps, power 61.38 mW, die 34,316 um2 (run release31).

``turaco_rte`` is signed off in release 3.1: its final DEF is release 2.0's
byte for byte, its bench now holds the host timing cases, and ``--release``
passed with nothing open.

``turaco_rte6`` is not signed off. ``--release`` fails on the row
``turaco_rte6:mutants`` of ``tb/pending`` alone: 25 of 30 mutants caught at
six against a bar of 26, 19 of 20 in control logic, the same five survivors
as in release 3.0 (runs q1m and release31). Every other sign-off check
passed, every own check passed, and the hand-off views passed 55 of 55.

The landing's checks passed on a fresh clone of the release commit with an
empty home folder, alone on the machine after release31 (run ci32): ``bash
.ci/run`` gave 15 passed, 0 failed in 13 min 52 s, both parts' lock, design,
bench, coverage and mutants (``turaco_rte6``'s open on the pending row), and
each part's flow through global placement with the layout check, ``--early``
and equivalence.

Release 3.0
===========

Release 3.0 is commit 6195785. It holds both parts: ``turaco_rte`` at four
scatterers, unchanged from release 2.0, and ``turaco_rte6`` at six. Run
release30 built it from a fresh clone of that commit with history, an empty
build folder and an empty home folder, as a new user would, from 08:48 to
10:18 UTC on 2026-12-26 (90 minutes on 8 threads), with the locked limits
beside the clone:

.. code-block:: text

   make signoff NUM_CORES=8      exit 0, 52 min 16 s
   make handoff NUM_CORES=8      exit 0, 11 min 38 s
   signoff run signoff/turaco_rte.toml --release --out build/signoff/release
                                 exit 0, 23 min 41 s
   signoff run signoff/turaco_rte6.toml --release --out build/turaco_rte6/signoff/release
                                 exit 1, 25 min 42 s

The two ``--release`` runs ran side by side. ``make signoff`` rebuilt
release 1.2 from a snapshot of commit cbe8af6, with 1.1 and 1.0 inside it,
and held it to its SHA-256 (``6_final.def: OK``). For each part it then
synthesised the RTL, ran the flow to the final layout, held the final DEF
to its release's SHA-256 (``make release-check``: ``6_final.def: OK`` for
both), ran the whole sign-off and then the own checks. ``turaco_rte``'s
netlist from synthesis at 3.0 is byte-identical to release 2.0's, from
before and after the shared capture reads went in (runs synth30 and
synth30b); the shared reads are off at four scatterers.

.. code-block:: text

   turaco_rte
   PASS  frozen       4 of 4 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        7 of 7 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS turaco_rte: 30 passed; not applicable: antenna, rebuilt, levels, faults
   fourstate: PASS (N_SCAT 4, ID 52544503)
   clock-check SS func: core_clk_skew_ps 57.1 (final layout), PASS in every mode and corner
   final-layout-check: PASS
   scan-flush: PASS
   latency-report: PASS (SS 15.615 ns, 20 cycles)
   macro-paths SS: PASS   (and FF)
   views: 55 checks, 0 failed
   SIGNOFF PASS turaco_rte: 30 passed; not applicable: antenna, rebuilt, levels, faults
               (--release)

   turaco_rte6
   OPEN  mutants      1 of 2 items passed    25 of 30 caught [open: the row turaco_rte6:mutants]
   PASS  gatesim      24 of 24 items passed
   PASS  goals        5 of 5 items passed    (die_area_um2 34316, within the locked 33,700 to 35,000)
   PASS  record       18 of 18 items passed
   SIGNOFF OPEN turaco_rte6 (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
   fourstate: PASS (N_SCAT 6, ID 52543601)
   clock-check SS func: core_clk_skew_ps 76.0 (final layout; limit 80), PASS in every mode and corner
   final-layout-check: PASS (SLVT 0 of 76,656 cells; M7 960 of 2,875 tracks, 33.4%)
   scan-flush: PASS (12,899 flops on 8 chains, 0 wrong)
   latency-report: PASS (SS worst 15.602 ns, FF 15.413 ns, 20 cycles; RTL 15.208 ns, 19)
   macro-paths SS: PASS   (and FF)
   views: 55 checks, 0 failed
   FAIL  mutants      1 of 2 items passed    25 of 30 caught (at least 85%)
   SIGNOFF FAIL turaco_rte6 (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
               (--release)

Final DEF hashes (SHA-256):

.. code-block:: text

   77b285374c6d6bede693b5237c64186ced7d5b39d694a4efe09a0041215bf633  turaco_rte, base/6_final.def
   4ce1ede88e45959164b3a4b591208f572dcdb156512ef03c3a405720ac2aae66  turaco_rte6, eco/6_final.def

``turaco_rte`` is signed off in release 3.0: its final DEF is release 2.0's
byte for byte, and ``--release`` passed with nothing open.

``turaco_rte6`` is not signed off. The release bars admit no open item, so
``--release`` fails on the row ``turaco_rte6:mutants`` of ``tb/pending``
alone: 25 of 30 mutants caught at six against a bar of 26, 19 of 20 in
control logic. Every other sign-off check passed, every own check passed,
and the hand-off views passed 55 of 55. Its final DEF equals run rte6e's at
the pinned 8 threads, as in run rep6, so every figure of rte6e, s6e and
own6e holds for release30; the sign-off figures of release30 (setup
+30.35 ps, hold +12.4 ps, power 61.38 mW, die 34,316 um2) and its own
checks' figures equal them.

The landing's checks passed on a fresh clone of the release commit with an
empty home folder, alone on the machine after release30 (run ci31): ``bash
.ci/run`` gave 15 passed, 0 failed in 14 min 50 s, both parts' lock, design,
bench, coverage and mutants (``turaco_rte6``'s open on the pending row), and
each part's flow through global placement with the layout check, ``--early``
and equivalence.

Release 2.0
===========

Release 2.0 is commit 2cd1176. Run release4 built it from a fresh clone of
that commit, with an empty build folder and an empty home folder, as a new
user would, from 03:06 to 03:46 UTC on 2026-12-26 (40 minutes on 8
threads), with the locked limits beside the clone:

.. code-block:: text

   make signoff NUM_CORES=8      exit 0, 24 min
   make handoff                  exit 0, 4 min
   signoff run signoff/turaco_rte.toml --release --out build/signoff/release
                                 exit 0, 10 min

``make signoff`` rebuilt release 1.2 from a snapshot of commit cbe8af6, with
1.1 and 1.0 inside it (``make start``), checked it against the committed
SHA-256 (``6_final.def: OK``), synthesised the 2.0 RTL, ran the main flow
from the floorplan to the GDS, ran the whole sign-off and then the own
checks.

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  goals        7 of 7 items passed
   PASS  record       19 of 19 items passed
   figures: ... power_mw=53.412 ... setup_slack_ns=0.027446 hold_slack_ns=0.008906 ... logic_power_mw=18.59
   SIGNOFF PASS turaco_rte: 30 passed; not applicable: antenna, rebuilt, levels, faults
   fourstate: PASS
   clock-check SS func: PASS   (and SS shift, FF func, FF shift, on 4_cts and 6_final)
   final-layout-check: PASS
   scan-flush: PASS
   latency-report: PASS       (SS 15.615 ns, FF 15.403 ns, 20 cycles; RTL 15.208 ns, 19)
   macro-paths SS: PASS       (and FF, on the 2.0 and 1.2 layouts)
   views: 55 checks, 0 failed
   SIGNOFF PASS turaco_rte: 30 passed; not applicable: antenna, rebuilt, levels, faults
               (--release)

Release 2.0 is signed off: the release bars admit no open item, and none was
open (``tb/pending`` holds no row).

The final DEF is byte-identical to that of runs resp1 and resp2 (SHA-256
77b28537...215bf633), so the figures of the README, taken from resp1, resp2
and the own checks on that layout, hold for release4. The landing's checks
passed on a fresh clone of bcf134b, whose build is that of 2cd1176, with an
empty home folder: ``bash .ci/run`` gave 10 passed, 0 failed in 6 min 32 s,
coverage and mutants included (an earlier clone of 2a76abd gave the same in
7 min 22 s).

Release 1.2
===========

Release 1.2 is commit cbe8af6. Run release3 built it from a fresh clone of
that commit, with an empty build folder and an empty home folder, as a new
user would, from 01:00 to 01:39 UTC on 2026-12-26 (39 minutes on 8
threads), with the locked limits beside the clone:

.. code-block:: text

   make signoff NUM_CORES=8      exit 0, 22 min
   make handoff                  exit 0, 4 min
   signoff run signoff/turaco_rte.toml --release --out build/signoff/release
                                 exit 1, 10 min

``make signoff`` rebuilt release 1.1 from a snapshot of commit 2a9d8fe, with
release 1.0 from c4e256f inside it (``make start``, 3 min 11 s), checked the
start against the committed SHA-256 (``6_final.def: OK``), ran the
metal-only ECO (``make mark-eco``), synthesised the 1.2 RTL, ran the whole
sign-off on the ECO result and then the own checks.

.. code-block:: text

   SIGNOFF OPEN turaco_rte (not signed off): 29 passed; open: frozen;
                not applicable: antenna, rebuilt, levels, faults
   OPEN  frozen       15 of 16 items passed (layer/M1, tool row)
   PASS  equiv        6 of 6 items passed
   fourstate: PASS
   clock-check SS func: PASS   (and SS shift, FF func, FF shift, on 4_cts and 6_final)
   layout-check: PASS          (the ECO result, 27 of 27)
   m1-mask-check: PASS, the M1 mask is unchanged
   final-layout-check: PASS
   scan-flush: PASS
   latency-report: PASS
   views: 55 checks, 0 failed
   FAIL  frozen       15 of 16 items passed
           fail layer/M1: 47 changes: eco_m_lane0_mark_next (VIA12 new at
           38.853 4.905) ... [open: tool: frozen counts each new or moved V1
           via ...]
   SIGNOFF FAIL turaco_rte (not signed off): 29 passed; failed: frozen;
                not applicable: antenna, rebuilt, levels, faults

Release 1.2 is not signed off. The release bars admit no open item, so the
one open row, ``frozen`` item ``layer/M1`` (``tb/pending``, a tool row),
fails the release run; every other check passed, with ``frozen`` reading 0
cells added, removed, resized and moved and ``equiv`` judged. The M1 mask
check stands in for that item (ECO records, section Release 1.2 ECO). The
rebuilt release 1.1 DEF has the committed hash, and the ECO's final DEF is
byte-identical to mark3's. Every figure of sign-off's report equals mark3's
but the bench's wall time, so the README's table, taken from mark3, holds
for release3.

The landing's checks passed on a fresh clone of cbe8af6 with an empty home
folder: ``bash .ci/run`` gave 9 passed, 0 failed in 618 s, coverage and
mutants included, beside the release run.

Release 1.1
===========

Release 1.1 is commit 2a9d8fe. Run release2 built it from a fresh clone of
that commit, with an empty build folder and an empty home folder, as a new
user would, from 22:20 to 22:55 UTC on 2026-12-25 (35 minutes on 8
threads), with the locked limits beside the clone:

.. code-block:: text

   make signoff NUM_CORES=8      exit 0, 19 min
   make handoff                  exit 0, 4 min
   signoff run signoff/turaco_rte.toml --release --out build/signoff/release
                                 exit 0, 9 min

``make signoff`` rebuilt the release 1.0 layout from a snapshot of commit
c4e256f (``make start``), ran the ECO on it (``make lane-eco``), synthesised
the 1.1 RTL, ran the whole sign-off on the ECO result and then the own
checks.

.. code-block:: text

   SIGNOFF PASS turaco_rte: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   fourstate: PASS
   clock-check SS func: PASS   (and SS shift, FF func, FF shift, on 4_cts and 6_final)
   layout-check: PASS          (the ECO result, 27 of 27)
   final-layout-check: PASS
   scan-flush: PASS
   latency-report: PASS
   views: 55 checks, 0 failed
   SIGNOFF PASS turaco_rte: 30 passed; not applicable: antenna, rebuilt, levels, faults

The release run read nothing open: no pending row, every goal of the limits
met, ``frozen`` and ``equiv`` judged on the ECO result. The release 1.0 DEF
that the snapshot rebuilt is byte-identical to closure1's, and the ECO's
final DEF is byte-identical to lane2's. Every figure of sign-off's report
equals lane2's but the bench's wall time (8.98 s against 8.91 s), so the
README's table, taken from lane2, holds for release2.

The landing's checks passed on a fresh clone of 2a9d8fe with an empty home
folder: ``bash .ci/run`` gave 9 passed, 0 failed in 320 s, coverage and
mutants included.

Release 1.0
===========

Release 1.0 is commit c4e256f. Run release1 built it from a fresh clone of
that commit, with an empty build folder and an empty home folder, as a new
user would, from 19:07 to 19:40 UTC on 2026-12-25 (33 minutes on 8 threads):

.. code-block:: text

   make signoff NUM_CORES=8      exit 0, 17 min
   make handoff                  exit 0, 4 min
   signoff run signoff/turaco_rte.toml --release --out build/signoff/release
                                 exit 0, 10 min

``make signoff`` synthesised the RTL, ran the layout flow to GDS with its ECO
stage, ran the whole sign-off and then the own checks. The clone had no copy
of the locked limits beside it, so that sign-off took the lock check as not
applicable. The release run had the locked limits beside the clone and
compared them.

.. code-block:: text

   SIGNOFF PASS turaco_rte: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   fourstate: PASS
   clock-check SS func: PASS   (and SS shift, FF func, FF shift, on 4_cts and 6_final)
   final-layout-check: PASS
   scan-flush: PASS
   latency-report: PASS
   views: 55 checks, 0 failed
   views: PASS
   PASS  goals        5 of 5 items passed
   SIGNOFF PASS turaco_rte: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release run read nothing open: no pending row, and every goal of the
limits met. The final DEF is byte-identical to closure1's, and the hand-off
netlist equals closure1's final netlist.

The hand-off folder ``build/handoff/`` holds ``turaco_rte.gds``,
``turaco_rte.lef``, ``turaco_rte_SS.lib``, ``turaco_rte_TT.lib``,
``turaco_rte_FF.lib``, ``turaco_rte.v``, ``turaco_rte.spef``,
``turaco_rte_func.sdc``, ``turaco_rte_shift.sdc``, ``lane_skew.rst``,
``latency.rst`` and the check's report ``views_check.txt``.

Every figure of the README's target table was compared with this run.

.. list-table::
   :header-rows: 1

   * - Figure
     - README (closure1, latency1)
     - release1
   * - setup, func SS; hold, FF
     - +26.9 ps; +9.3 ps
     - +26.86 ps; +9.29 ps
   * - core_clk insertion and skew, SS; FF
     - 274.9, 62.4 ps; 164.6, 40.6 ps
     - 274.9, 62.4 ps; 164.6, 40.6 ps
   * - dac_fclk insertion worst and spread, SS; FF
     - 375.9, 15.0 ps; 213.4, 7.1 ps
     - 375.9, 15.0 ps; 213.4, 7.1 ps
   * - ADC data minus clock, SS; FF
     - -43.7 to -15.1 ps; -24.5 to -12.5 ps
     - the same
   * - DAC window, SS
     - -86.2 to +70.3 ps
     - the same
   * - latency at the pins, SS; FF
     - 15.667 ns (20); 15.439 ns (20)
     - 15.667 ns (20); 15.439 ns (20)
   * - bench latency, throughput
     - 19 cycles, 100%
     - 19 cycles, 100%
   * - SLVT share; M7 tracks left
     - 0%; 35.1%
     - 0%; 35.1%
   * - IR drop VDD, VSS
     - 2.13%, 2.67%
     - 2.13%, 2.67%
   * - aspect; die area; cells at synthesis
     - 1.051; 29,113 um2; 47,228
     - 1.0514; 29,113 um2; 47,228
   * - power at TT
     - 98.0 mW
     - 97.99 mW
   * - coverage; mutants
     - 100%, 99.8%; 26 of 30, 19 of 20
     - the same

Every figure agrees. The bench's wall time (``rtl_simulation_s``) was 10.1 s
in this run against 6.9 s in the whole run on commit 2310259. Sign-off runs
its checks side by side, so the wall time follows the load. Each of the
twelve runs simulated the same time in both (8 to 108 us).

The landing's checks passed on a fresh clone of commit ed0225e with an empty
home folder: ``bash .ci/run`` gave 9 passed, 0 failed in 5 minutes, coverage
and mutants included (26 of 30, 19 of 20).
