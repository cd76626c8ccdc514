Runs
====

Each run starts from the committed scripts of its day; the records named in
the last column tell what it decided. Slack figures are sign-off's where a
sign-off run read the layout (func mode; setup at SS, hold at FF), else the
flow's own at the stage reached (placement estimates, SS for setup, both
corners for hold, after its margins of 10 ps setup and 15 ps hold). Overflow
counts tracks over the global router's capacity; the router's own figure of
edges over its adjusted capacity, all with free tracks, is in the records.
DRC counts the detailed router's markers, and sign-off's ``drc`` where it ran.
Area is the design area (cells and macros) and its share of the core.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - setup WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - area
     - record
   * - place
     - placement (committed)
     - +9.5 ps (ideal clocks)
     - 0
     - not timed
     - n/a
     - n/a
     - 15,678 um2, 57%
     - placement picture
   * - cts1
     - clock tree
     - +24.0 ps (flow)
     - 0
     - +15.0 ps (flow)
     - n/a
     - n/a
     - 15,670 um2, 57% before repair
     - ``clock_tree.rst``
   * - route1
     - GDS; sign-off slack, electrical, clocks
     - +33.9 ps
     - 0
     - +12.2 ps
     - 0
     - 4 (M4 spacing)
     - 15,942 um2, 57%
     - ``clock_tree.rst``, ``trajectory_gap.rst``
   * - route2
     - GDS; whole sign-off stopped at the netlist
     - not read
     - not read
     - not read
     - 0
     - 0
     - 15,984 um2, 58%
     - ``netlist_names.rst``
   * - route3
     - GDS; whole sign-off: FAIL (ir)
     - +31.9 ps
     - 0
     - +12.2 ps
     - 0
     - 0 (drc PASS)
     - 15,984 um2, 58%
     - ``power_grid.rst``
   * - route4
     - GDS; whole sign-off: FAIL (crossings, gatesim), OPEN (mutants), then PASS
     - +26.9 ps
     - 0
     - +9.3 ps
     - 0
     - 0 (drc PASS)
     - 15,930 um2, 58%
     - ``power_grid.rst``, ``signoff.rst``, ``lane_skew.rst``
   * - eco1
     - ECO on route4, no change
     - +21.0 ps (flow, extracted)
     - 0
     - +13.6 ps (flow, extracted)
     - n/a
     - 0
     - as route4
     - ``eco_repair.rst``
   * - rebuild1
     - ``make signoff`` from a clean clone of commit 758efae: GDS, ECO,
       whole sign-off PASS (29 passed, record included), own checks PASS
     - +26.9 ps
     - 0
     - +9.3 ps
     - 0
     - 0 (drc PASS)
     - 15,930 um2, 58%
     - ``rebuild.rst``
   * - closure1
     - whole sign-off of the rebuild1 layout with the die-area goal:
       PASS (29 passed, goals 5 of 5), own checks PASS
     - +26.9 ps
     - 0
     - +9.3 ps
     - 0
     - 0 (drc PASS)
     - 15,930 um2, 58%
     - ``closure.rst``
   * - latency1
     - timed gate-level latency sweep of the closure1 layout, SS and FF
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - as closure1
     - ``closure.rst``
   * - views1
     - hand-off views of closure1 against its own port timing: 55 items
       pass once delay arcs are compared after the derate
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - as closure1
     - ``closure.rst``
   * - release1
     - release 1.0 from a clean clone of c4e256f: ``make signoff`` (PASS,
       own checks PASS), ``make handoff`` (55 of 55), ``--release`` PASS
       (29 passed)
     - +26.9 ps
     - 0
     - +9.3 ps
     - 0
     - 0 (drc PASS)
     - 15,930 um2, 58%
     - ``release.rst``
   * - bench11
     - sign-off bench, coverage, mutants and gatesim (``--only``) on the
       release 1.1 RTL of 62bfe21 with the lane test bench: all pass
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Verification, section Coverage and mutants
   * - lane1
     - release 1.1 ECO on the release 1.0 layout, first whole sign-off:
       FAIL on ``equiv`` only (read data bits 15:0 at indexes that no
       address reaches), 29 passed
     - +26.7 ps
     - 0
     - +9.5 ps
     - 0
     - 0 (drc PASS)
     - 16,023 um2, 58%
     - ``eco.rst``
   * - lane2
     - release 1.1 ECO on commit 59f4a52, whole sign-off: PASS (30 passed,
       ``frozen`` and ``equiv`` judged), own checks PASS; 949 cells added,
       none moved, resized or removed
     - +26.7 ps
     - 0
     - +9.6 ps
     - 0
     - 0 (drc PASS)
     - 16,032 um2, 58%
     - ``eco.rst``
   * - views2
     - hand-off views of the lane2 layout (``make handoff``): 55 of 55
       items, the timing views' arcs against the layout's own port timing
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - as lane2
     - ``eco.rst``
   * - release2
     - release 1.1 from a clean clone of 2a9d8fe: ``make signoff`` (PASS,
       30 passed, own checks PASS), ``make handoff`` (55 of 55),
       ``--release`` PASS (30 passed, ``frozen`` and ``equiv`` judged)
     - +26.7 ps
     - 0
     - +9.6 ps
     - 0
     - 0 (drc PASS)
     - 16,032 um2, 58%
     - ``release.rst``
   * - bench12
     - release 1.2 bench on the RTL and the 1.2 synthesis (``--only
       lock,design,bench``): 17 of 17; function12: coverage lines 1,293 of
       1,293, branches 670 of 671, mutants 26 of 30 and 19 of 20;
       gatesim12: 24 of 24 on the 1.2 synthesis and the ECO netlist
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``doc/verification.rst``
   * - mark1
     - release 1.2 metal-only ECO on the release 1.1 layout,
       ``--only frozen,equiv``: FAIL, ``base_layers`` (every filler gone)
       and ``layer/M1`` (47 V1 vias); ``equiv`` PASS
     - +21.7 ps (ECO's own timer)
     - 0
     - +11.7 ps (same)
     - 0
     - n/a
     - as lane2
     - ``eco.rst``
   * - mark2
     - release 1.2 ECO with fillers back, sign-off without the bench
       checks: 24 passed, ``frozen`` OPEN on ``layer/M1`` (tool row),
       ``goals`` without the bench's figures; own checks PASS, M1 mask
       unchanged (138 of 138 vias inside their pins)
     - +26.7 ps
     - 0
     - +9.6 ps
     - 0
     - 0 (drc PASS)
     - 16,032 um2, 58%
     - ``eco.rst``
   * - mark3
     - release 1.2 on commit cbe8af6, whole sign-off: OPEN, 29 passed,
       ``frozen`` 15 of 16 (``layer/M1`` open as a tool row; cells added,
       removed, resized, moved 0), ``equiv`` and ``rtl`` PASS; own checks
       PASS, M1 mask unchanged
     - +26.7 ps
     - 0
     - +9.6 ps
     - 0
     - 0 (drc PASS)
     - 16,032 um2, 58%
     - ``eco.rst``
   * - views3
     - hand-off views of the mark3 layout (``make handoff``): 55 of 55
       items, the timing views' arcs against the layout's own port timing
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - as mark3
     - ``eco.rst``
   * - release3
     - release 1.2 from a clean clone of cbe8af6: ``make signoff`` (OPEN,
       29 passed, ``frozen`` layer/M1 open as a tool row; own checks PASS),
       ``make handoff`` (55 of 55), ``--release`` FAIL on that item alone
       (29 passed)
     - +26.7 ps
     - 0
     - +9.6 ps
     - 0
     - 0 (drc PASS)
     - 16,032 um2, 58%
     - ``release.rst``
   * - duty1
     - release 2.0 RTL and 1.2 RTL, workload run with a monitor on every
       macro enable (``make duty``): the same enables in both; capture gates
       39.0% and 38.9%, tables 2.34%, trajectory 0 to 2.31%, oscillator
       file 100%
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``power.rst``
   * - gates1
     - own gate test of the three gated wrappers (``make gate-test``): 0
       pulse, glitch and data misses in 40,000 cycles; the copy with a late
       enable fails
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``power.rst``
   * - start20
     - release 1.2 from a snapshot of cbe8af6 (``make start``, 1.1 and 1.0
       within it): final DEF equal to mark3's SHA-256
     - as mark3
     - as mark3
     - as mark3
     - 0
     - 0
     - 16,032 um2, 58%
     - ``power.rst``
   * - resp1
     - release 2.0 by the main flow from the RTL (gates, spares, 1.2
       outline), whole sign-off: FAIL on ``record`` alone (29 passed,
       ``frozen`` 4 of 4, goals 7 of 7, power 53.41 mW, logic 18.59 mW);
       own checks PASS
     - +27.4 ps
     - 0
     - +8.9 ps
     - 8 edges, all with free tracks (global route)
     - 0 (drc PASS)
     - 16,098 um2, 58%
     - ``power.rst``
   * - resp2
     - the resp1 layout, whole sign-off with ``--record``: runs/signoff.csv
       rewritten from its figures
     - +27.4 ps
     - 0
     - +8.9 ps
     - as resp1
     - 0 (drc PASS)
     - 16,098 um2, 58%
     - ``power.rst``
   * - latency4
     - timed gate-level latency sweep of the resp1 layout, 48 adc_fclk
       phases at SS and FF, and the RTL (``make latency``): 15.615 ns (20
       cycles) SS, 15.403 ns (20) FF, RTL 15.208 ns (19); the first sweep
       stopped on the RTL phases, which lacked the gate's cell model
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - as resp1
     - ``power.rst``
   * - views4
     - hand-off views of the resp1 layout (``make handoff``): 55 of 55
       items
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - as resp1
     - ``release.rst``
   * - release4
     - release 2.0 from a clean clone of 2cd1176: ``make signoff`` (PASS,
       30 passed; own checks PASS), ``make handoff`` (55 of 55),
       ``--release`` PASS (30 passed); final DEF byte-identical to resp1's
     - +27.4 ps
     - 0
     - +8.9 ps
     - as resp1
     - 0 (drc PASS)
     - 16,098 um2, 58%
     - ``release.rst``
   * - synth30
     - synthesis of both parts after ``ID`` became a parameter:
       turaco_rte's netlist byte-identical to 2.0's; turaco_rte6 65,279
       cells, 9,624.9 um2 of cells
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 16,940 um2 (turaco_rte6, synthesis)
     - ``turaco_rte6.rst``
   * - same30a to same30c
     - turaco_rte by the shared scripts after each shared change
       (``make release-check``): final DEF equal to release 2.0's
     - as resp1
     - as resp1
     - as resp1
     - as resp1
     - as resp1
     - as resp1
     - ``turaco_rte6.rst``
   * - rte6a
     - turaco_rte6, first full pass with 2.0's settings; sign-off FAIL on
       ``electrical`` (3 pins up to 7.3 ps over the slew limit); own clock
       check FAIL (skew 86.5 ps at SS)
     - +32.2 ps
     - 0
     - +5.1 ps
     - 1 track after repair
     - 0 (drc PASS)
     - 18,717 um2, 57% (placed)
     - ``turaco_rte6.rst``
   * - rte6b
     - turaco_rte6 with gates one level up and the ECO stage; own checks
       PASS (skew 56.3 ps at SS); combiners away from their lanes
     - +23.0 ps (flow, extracted)
     - 0
     - +12.6 ps (flow)
     - n/a
     - 0
     - as rte6a
     - ``turaco_rte6.rst``
   * - c1 to c3
     - combiner region trials to the tree stage in a build of their own; c3
       taken
     - +6.9 ps (c3, placement)
     - 0
     - n/a
     - n/a
     - n/a
     - as rte6a
     - ``turaco_rte6.rst``
   * - rte6d
     - turaco_rte6 with the c3 settings, to the ECO stage's GDS, before
       the shared reads; sign-off 23 of 23 checks apart from the
       bench-based ones (s6d), whole sign-off 27 passed and FAIL on
       mutants alone (s6rec); own checks PASS (own6d)
     - +29.0 ps
     - 0
     - +11.8 ps
     - 1 track after repair
     - 0 (drc PASS)
     - 18,729 um2, 57% (placed)
     - ``turaco_rte6.rst``
   * - bench30
     - bench at both sizes: 12 of 12 runs each; coverage 100% lines,
       670 of 671 branches at both; mutants 26 of 30 and 19 of 20 at four,
       25 of 30 and 18 of 20 at six
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``turaco_rte6.rst``
   * - views6
     - hand-off views of rte6d (``make handoff-level LEVEL=turaco_rte6``): 55 of
       55 items
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - as rte6d
     - ``turaco_rte6.rst``
   * - b6old, b6fix
     - bench at six with the slot steps (``--only bench``): FAIL on the
       RTL before the shared reads (``after slot steps with every tap
       alike: tap_miss set``), PASS with them
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``turaco_rte6.rst``
   * - f4, f6
     - bench, coverage and mutants with the shared reads: bench 12 of 12
       runs each; 671 of 672 branches; mutants 26 of 30 and 19 of 20 at
       four, 25 of 30 and 18 of 20 at six (a miss)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``turaco_rte6.rst``
   * - mut30, mut30b
     - mutant attempts at six: first slot-step cases before the shared
       reads (26 of 30), patience 10 (25 of 30), about 6,900 slot-pressure
       cases with shared reads (no legal input found)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``turaco_rte6.rst``
   * - synth30b
     - synthesis of both parts with the shared reads: turaco_rte's netlist
       byte-identical to 2.0's; turaco_rte6 66,443 cells, 9,742.5 um2 of
       cells, 52.48% of the same core with the macros
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 17,058 um2 (turaco_rte6, synthesis)
     - ``turaco_rte6.rst``
   * - rte6e
     - turaco_rte6 with the shared reads and rte6d's settings, to the ECO
       stage's GDS (the final layout); whole sign-off with ``--record``
       (s6e): 27 passed, FAIL on mutants alone (25 of 30, pending); own
       checks PASS (own6e), skew 76.0 ps at SS
     - +30.4 ps
     - 0
     - +12.4 ps
     - 2 tracks after repair
     - 0 (drc PASS)
     - 18,719 um2, 57% (placed)
     - ``turaco_rte6.rst``
   * - views6e
     - hand-off views of rte6e (``make handoff-level LEVEL=turaco_rte6``):
       55 of 55 items
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - as rte6e
     - ``turaco_rte6.rst``
   * - signoff30
     - ``make signoff-level LEVEL=turaco_rte`` on this checkout (the bench at
       both sizes): release check OK, SIGNOFF PASS (30 passed, record 19 of
       19), own checks PASS
     - +27.4 ps
     - 0
     - +8.9 ps
     - as resp1
     - 0 (drc PASS)
     - 16,098 um2, 58%
     - ``turaco_rte6.rst``
   * - signoff30b
     - ``make signoff-level LEVEL=turaco_rte6`` with the pending row:
       SIGNOFF OPEN (28 passed, open: mutants; record 18 of 18), own checks
       PASS (skew 76.0 ps SS, latency 15.602 ns SS, 20 cycles)
     - +30.4 ps
     - 0
     - +12.4 ps
     - as rte6e
     - 0 (drc PASS)
     - as rte6e
     - ``turaco_rte6.rst``
   * - ci30, ci30b
     - ``bash .ci/run`` on clean clones of a7f458d and 4bc1b15 with an empty
       home: 14 passed and 1 failed (mutants at six, before the pending row)
       in 13 min 39 s; 15 passed, 0 failed in 22 min 24 s beside signoff30b
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``turaco_rte6.rst``
   * - p2
     - sign-off ``placement`` and ``goals`` of ``turaco_rte6``'s final
       layout with the die-area goal from the lock (commit 9cdc6bc):
       die 34,316 um2 within 33,700 to 35,000 um2, aspect 1.014
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - as rte6e
     - ``turaco_rte6.rst``
   * - rep6
     - ``make LEVEL=turaco_rte6 NUM_CORES=8 eco`` on a clean clone of
       9cdc6bc with an empty home, 5 min: final DEF byte-identical to
       rte6e's (SHA-256 4ce1ede8...2aae66); ``release-check`` OK, FAILED on
       a copy with one filler moved 100 um
     - as rte6e
     - 0
     - as rte6e
     - as rte6e
     - as rte6e
     - as rte6e
     - ``turaco_rte6.rst``
   * - p1b, p1c
     - sign-off ``lock``, ``design``, ``bench``, ``coverage`` with the
       antenna-table timing case (commit 14e4600), at four and six: 17 of 17
       bench items each, lines 100%, branches 671 of 672
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``turaco_rte6.rst``
   * - p1u
     - ``make unit`` with the motion engine's timing cases 1 to 4 at both
       sizes: every unit bench passes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``turaco_rte6.rst``
   * - p1alt
     - altered copies with the old statements' timing: the table copies
       fail ``regport`` and unit cases 3 and 4, the stepper copy fails unit
       cases 1 and 2 and passes all twelve block-level runs, at both sizes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``turaco_rte6.rst``
   * - p1m
     - sign-off ``mutants`` at both sizes with the table timing case: 26 of
       30 and 19 of 20 at four (PASS); 25 of 30 and 19 of 20 at six (OPEN on
       the pending row; 108 now caught). A first run at six beside a
       regeneration of the vector sets is void
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``turaco_rte6.rst``
   * - release30
     - release run of 3.0 (commit 6195785) from a fresh clone with an empty
       build and home, 90 min: ``make signoff`` exit 0 (turaco_rte SIGNOFF
       PASS 30 passed; turaco_rte6 SIGNOFF OPEN 28 passed, open: mutants;
       release checks OK; own checks PASS), ``make handoff`` exit 0 (55 of
       55 each), ``--release`` PASS for turaco_rte and FAIL on the mutants
       row alone for turaco_rte6
     - +27.4 ps; +30.4 ps
     - 0
     - +8.9 ps; +12.4 ps
     - as resp1; as rte6e
     - 0 (drc PASS)
     - as resp1; as rte6e
     - ``release.rst``
   * - ci31
     - ``bash .ci/run`` on a clean clone of the release commit 6195785 with
       an empty home, alone on the machine: 15 passed, 0 failed in 14 min
       50 s (turaco_rte6's mutants open on the pending row)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``release.rst``
   * - q1b
     - sign-off's bench check at both sizes with the host timing cases in
       ``regport`` (commit 97df2d8): 17 of 17 items each; 4 oscillator
       writes and 4 reads, 4 swaps, 34 writes next to ``CTRL.swap`` (17
       written, 17 refused), each as stated
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``release.rst``
   * - q1u
     - ``make unit`` with the motion engine's case 5 at both sizes: 61
       writes to the bank that a swap makes active, 21 written and 40
       refused as stated, 0 mismatches (27,691 checks at six, 19,929 at
       four)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``release.rst``
   * - q1alt
     - altered RTL copies outside the repository: the oscillator armed in
       cycle 0 too and the swap one frame late fail ``regport`` at both
       sizes; the refusal by the bank after a pending swap fails case 5 at
       both sizes and passes ``regport``, ``bank_swap`` and ``workload``
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``release.rst``
   * - q1m
     - sign-off ``mutants`` at both sizes with the host timing cases: 26 of
       30 and 19 of 20 at four (PASS); 25 of 30 and 19 of 20 at six (OPEN on
       the pending row), the same survivors as p1m
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``release.rst``
   * - slots32a
     - probe outside the repository: the datapath unit bench as
       ``make unit`` runs it, least grant margin in its case-3 frames 14
       cycles at six and 10 at four (printed 9 and 5)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``release.rst``
   * - slots32b
     - probe: a copy of the datapath unit bench counting each macro's
       grants and reads in case 3 at the bound; six taps 12 and 11 macro
       reads (42 and 41 read-backs and tap reads), four taps 33 and 29; least
       grant margin 15 and 11 cycles
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``release.rst``
   * - slots32c
     - the same probe at the RTL's delivery cycle (10 at six, 8 at
       four): 13 and 13 macro reads of 51 at six, 38 and 34 of 53 at four
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``release.rst``
   * - slots32e
     - the same probe on an RTL copy with ``SHARE_READS`` off at six:
       the even macro takes 45 of 45, taps enter the next frame with three
       words, unit-bench margin 3 cycles
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``release.rst``
   * - slots32f
     - probe: a copy of the top-level bench recording the due count of
       every grant; least grant margin in ``buffer`` 13 and 10 cycles, in
       the ``delay`` vectors 11 and 10 (six; four)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``release.rst``
   * - slots32g
     - bad inputs of the probes: held to the earlier count (odd macro 42)
       the probe fails, on the ``SHARE_READS`` copy it fails on the lead,
       and a cut log is refused
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``release.rst``
   * - q1c
     - sign-off ``coverage`` at both sizes with the host timing cases:
       lines 100%, branches 671 of 672 at each size, as before
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``release.rst``
   * - release31
     - release run of 3.1 (commit e98a734) from a fresh clone with an empty
       build and home: ``make signoff`` exit 0, 53 min (turaco_rte SIGNOFF
       PASS 30 passed; turaco_rte6 SIGNOFF OPEN 28 passed, open: mutants;
       release checks OK; own checks PASS), ``make handoff`` exit 0 (55 of
       55 each), ``--release`` PASS for turaco_rte and FAIL on the mutants
       row alone for turaco_rte6 (made again one after the other, after a
       first side-by-side pair stopped on a full disk); final DEFs those of
       3.0
     - +27.4 ps; +30.4 ps
     - 0
     - +8.9 ps; +12.4 ps
     - as resp1; as rte6e
     - 0 (drc PASS)
     - as resp1; as rte6e
     - ``release.rst``
   * - ci32
     - ``bash .ci/run`` on a clean clone of the release commit e98a734 with
       an empty home, alone on the machine: 15 passed, 0 failed in 13 min
       52 s (turaco_rte6's mutants open on the pending row)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``release.rst``
   * - ct30
     - ``make clock-table`` on release 3.0's final layout (rte6e): core_clk
       sinks at the tree stage, after global route and final, at SS and FF;
       skew at SS 79.0, 77.7 and 76.0 ps, at FF 57.1, 64.0 and 45.5 ps;
       cause: the memory clock gates on shared nets one level up
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Turaco-RTE6 runs, section Clock respin (ct30, x1, x2, rte6f)
   * - x1
     - trial on rte6e's tree snapshot (SS, the flow's estimate): one buffer a
       gate beside the tapped net's driver, levels 0 to 2, two cells; registers
       252.9 to 293.8 ps, the sweep macro's pins 340.8 ps
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Turaco-RTE6 runs, section Clock respin (ct30, x1, x2, rte6f)
   * - x2
     - trial on the same snapshot: one buffer a gate pair, the ungated
       macro's at its pins, four cells, a second pass; all sinks 251.8 to 286.8
       ps (35.0 ps), gated pins 265.3 to 272.7 ps
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Turaco-RTE6 runs, section Clock respin (ct30, x1, x2, rte6f)
   * - rte6f
     - turaco_rte6 with own macro clock drivers (``MACRO_CLOCK_DRIVERS`` =
       own), attempt 1 of 3, to the ECO stage's GDS: release 3.2's final layout
       (SHA-256 bab3877f...0e5e); skew 42.2 ps at SS (own6f); sign-off OPEN on
       mutants alone (s6f)
     - +31.6 ps
     - 0
     - +10.8 ps
     - not read
     - 0 (drc PASS)
     - not read (76,470 cells placed)
     - Turaco-RTE6 runs, section Clock respin (ct30, x1, x2, rte6f)
   * - rte32
     - turaco_rte from the floorplan with release 3.2's shared scripts
       (``MACRO_CLOCK_DRIVERS`` = shared): final DEF release 2.0's,
       ``make release-check`` OK
     - as resp1
     - as resp1
     - as resp1
     - as resp1
     - as resp1
     - as resp1
     - Turaco-RTE6 runs, section Clock respin (ct30, x1, x2, rte6f)
   * - own6f
     - own checks on rte6f: PASS; skew 42.2 ps SS and 19.6 ps FF, insertion
       275.2 ps SS, ``dac_fclk[0]`` 383.0 ps SS, latency 15.608 ns (20 cycles)
       SS, macro-input hold +13.4 ps FF, SLVT 0 of 76,470 cells, M7 tracks left
       33.4%, scan flush 0 wrong
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - as rte6f
     - Turaco-RTE6 runs, section Clock respin (ct30, x1, x2, rte6f)
   * - s6f
     - whole sign-off of rte6f: SIGNOFF OPEN turaco_rte6, 28 passed, open:
       mutants (25 of 30 and 19 of 20, the pending row); IR drop 1.77% and
       2.13%, power 61.43 mW; bench 17 of 17, gatesim 24 of 24, equivalence 6
       of 6
     - +31.6 ps
     - 0
     - +10.8 ps
     - as rte6f
     - 0 (drc PASS)
     - as rte6f
     - Turaco-RTE6 runs, section Clock respin (ct30, x1, x2, rte6f)
   * - views6f
     - hand-off views of rte6f (``make handoff-level LEVEL=turaco_rte6``):
       55 checks, 0 failed; minimum period of core_clk 776.1 ps SS
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - as rte6f
     - Integration notes, section Views
   * - ct6f
     - ``make clock-table`` on rte6f: skew at SS 35.2 ps (tree stage), 42.6
       ps (global route) and 42.2 ps (final), at FF 24.2, 35.0 and 19.9 ps,
       with the three write clock pins that the clock check leaves out
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Turaco-RTE6 runs, section Clock respin (ct30, x1, x2, rte6f)
   * - slot33u
     - ``make unit`` with the slot count checks (commit 3e58982): datapath6
       and datapath4, and delivery6 and delivery4 with case 3's delays in the
       RTL's delivery cycle, pass; the step's figures equal the
       specification's at both sizes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Verification, section Open items
   * - slot33alt
     - altered RTL copies outside the repository: one read a grant fails at
       six ("slot count: FAIL, frame 62, even macro: 45 reads and read-backs,
       the specification states 42"); a cross-macro grant rule and the changes
       of mutants 27 and 29 fail at both sizes; the delivery reruns fail on the
       one-read copy and on mutant 27's change at four
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Verification, section Open items
   * - slot33m
     - sign-off ``mutants`` at both sizes with the bench of release 3.2: 26
       of 30 and 19 of 20 at four (PASS); 25 of 30 and 19 of 20 at six (OPEN on
       the pending row), survivors 2, 19, 26, 27 and 29, control survivor 99
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Verification, section Coverage and mutants
   * - ack33u
     - ``make unit`` with check (e) of the motion engine's case 5 (commit
       eb59653): 27,752 checks at six and 19,990 at four, 61 more each, PASS at
       both sizes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Verification, section Host timing cases
   * - ack33alt
     - altered RTL copies outside the repository: launches in cycle
       ``N_SCAT`` + 1 acknowledged one cycle late fail check (a) on 32 trials
       at six and 24 at four, and case 2's acknowledge check; a refused write
       acknowledged again and a written one acknowledged twice pass the old
       bench and fail check (e) alone, 40 and 21 trials at both sizes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Verification, section Host timing cases
   * - ci33a
     - ``bash .ci/run`` on a clean clone of 08a7fbf (the flow, scripts and
       benches of release 3.2 before its documents) with an empty home: 15
       passed, 0 failed in 13 min 17 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``release.rst``
   * - release32
     - release run of 3.2 (commit c413780) from a fresh clone with an empty
       build and home, 67 GB of disk free: ``make signoff`` exit 0, 47 min 30
       s (turaco_rte SIGNOFF PASS 30 passed; turaco_rte6 SIGNOFF OPEN 28
       passed, open: mutants; both release checks OK; own checks PASS),
       ``make handoff`` exit 0, 10 min 5 s (55 of 55 each), ``--release``
       PASS for turaco_rte (14 min 50 s) and FAIL on the mutants row alone
       for turaco_rte6 (15 min 21 s), one after the other; final DEFs those
       of release 2.0 and rte6f; turaco_rte6 core_clk skew 42.2 ps SS, 19.6
       ps FF
     - +27.4 ps; +31.6 ps
     - 0
     - +8.9 ps; +10.8 ps
     - as resp1; as rte6f
     - 0; 0
     - as resp1; as rte6f
     - ``release.rst``
   * - ci33
     - ``bash .ci/run`` on a clean clone of the release commit c413780 with
       an empty home, alone on the machine: 15 passed, 0 failed in 14 min 7
       s (turaco_rte6's mutants open on the pending row)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``release.rst``

   * - sw33b
     - block bench of release 3.3 on the RTL before the change, both sizes
       (sign-off's bench check): regport fails (4 of 34 early-host trials,
       both raise-at-acknowledge trials), the other 11 runs pass
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``verification.rst``, section Register port next to CTRL.swap
   * - sw33
     - the same bench on the changed RTL: 17 of 17 at both sizes; largest
       acknowledge edges register 4, CTRL.swap 9, trajectory 5, antenna table
       6, capture buffer 7, oscillator 14; ``make unit`` passes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``verification.rst``, section Register port next to CTRL.swap
   * - sw33alt
     - altered copies of the changed RTL (each half of the change alone, late
       acknowledges): each fails its case at both sizes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``verification.rst``, section Register port next to CTRL.swap
   * - rte33a
     - turaco_rte, release 3.3's RTL, the shared hook-up of release 2.0, to
       the final layout: core_clk skew 66.6 ps at SS, 53.3 ps at FF
       (trajectory macro pins last)
     - +20.7 ps (flow)
     - 0
     - not read
     - not read
     - not read
     - 16,053 um2, 58% (design area)
     - review table, Release 3.3
   * - rte33b
     - turaco_rte with own macro clock drivers: skew 40.7 ps at SS, 28.2 ps
       at FF; sign-off s33b stopped after electrical failed port_buffers
       (rst_n beside its port buffer)
     - +26.2 ps (flow)
     - 0
     - not read
     - not read
     - not read
     - not read
     - review table, Release 3.3 (R3)
   * - rte33c
     - rte33b with the port-load step (final DEF 0ba79770...8836a): skew 25.3
       ps SS, 27.8 ps FF (own33); sign-off s33 passed timing, electrical and
       the layout checks, its bench ran the old bench; logic power 19.27 mW
       by its instance powers against the 19.0 mW goal; views33 55 of 55; b33
       on the new bench: 17 of 17, coverage 1,302 of 1,302 lines and 675 of
       676 branches, gatesim 24 of 24, mutants 26 of 30 and 20 of 20
     - +24.2 ps (flow)
     - 0
     - not read
     - not read
     - 0 (drc not read in s33)
     - 16,053 um2, 58%
     - review table, Release 3.3 (R3, R5)
   * - rte33d
     - rte33c with a BUFx8 and BUFx12f tree: 463 core_clk buffers against
       782, clock group 7.56 mW against 8.45 mW at default activity; skew
       45.7 ps SS, 29.0 ps FF; final DEF 95a5e3cc...9ffb, release 3.3's
     - +22.2 ps (flow)
     - 0
     - not read
     - not read
     - 0 (drc PASS, release33b)
     - not read
     - review table, Release 3.3 (R5)
   * - rte6g
     - turaco_rte6, release 3.3's RTL, to the ECO stage's GDS (final DEF
       8ddbf020...b9cd): skew 56.2 ps SS, 27.5 ps FF (own6g); sign-off s6g
       passed every check but those that ran the old bench; b6g on the new
       bench: 17 of 17, coverage 1,304 of 1,304 lines and 675 of 676
       branches, gatesim 24 of 24, mutants 25 of 30 (open) and 18 of 20;
       views6g 55 of 55, minimum period 778.2 ps; x6g rebuilt it with the
       port-load step, same DEF
     - +27.8 ps
     - 0
     - +12.0 ps
     - not read
     - 0 (drc PASS)
     - 19,242 um2, 59%
     - review table, Release 3.3
   * - release33
     - release run of commit c6d114d, stopped during turaco_rte's sign-off
       when R5 was found; no verdict
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``release.rst``
   * - release33b
     - release run of commit 4c372da from a fresh clone, the two parts' make
       signoff-level side by side: turaco_rte SIGNOFF FAIL on record alone
       (wire length 2.2% below release 2.0's record), 29 passed, goals with
       logic power 18.32 mW, own checks and views 55 of 55 pass;
       turaco_rte6's sign-off killed for memory, its own checks and views 55
       of 55 pass; both final DEFs held to release 3.3's hashes (OK);
       --release not run for turaco_rte and stopped for turaco_rte6
     - +27.6 ps; as rte6g
     - 0
     - +11.7 ps; as rte6g
     - not read
     - 0 (drc PASS); as rte6g
     - 8,385 um2 cell area, 57.8% utilisation; as rte6g
     - ``release.rst``
   * - rec33
     - whole sign-off of turaco_rte with --record in release33b's clone, to
       write release 3.3's figures into runs/signoff.csv; stopped unfinished
       after 25 minutes to end the session
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``release.rst``
   * - ci34
     - bash .ci/run on a clean clone of 4c372da with an empty home: the first
       6 steps passed (model, vectors, unit, gate test, both benches);
       stopped during the flow steps when the release run ran short of memory
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``release.rst``
   * - ci35
     - bash .ci/run on a clean clone of 119a0f2 with an empty home, started
       06:34: at the session's end 10 of 15 steps had passed and none had
       failed (model, vectors, unit, gate test, both benches, turaco_rte's
       place, layout check, --early and equivalence); turaco_rte6's flow
       steps and the coverage and mutants step were still running, with no
       result recorded
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``release.rst``
   * - rec33b
     - whole sign-off of turaco_rte with --record in release33b's clone
       (4c372da, rte33d's layout), alone on the machine: SIGNOFF PASS, 29
       passed, record not applicable (17 figures written to
       runs/signoff.csv), 26 min 52 s
     - +27.6 ps
     - 0
     - +11.7 ps
     - not read
     - 0 (drc PASS)
     - 8,385 um2 cell area
     - ``release.rst``
   * - release33c
     - release run of commit 6bc813e from a fresh clone, alone on the
       machine: make signoff (parts one after the other) exit 0 in 154 min,
       turaco_rte SIGNOFF PASS with 30 passed, turaco_rte6 SIGNOFF OPEN on
       mutants alone with 28 passed, own checks pass; make handoff exit 0, views 55 of 55 at each part;
       --release turaco_rte SIGNOFF PASS, turaco_rte6 SIGNOFF FAIL on mutants alone; both final
       DEFs held to release 3.3's hashes (OK)
     - +27.6 ps; +27.8 ps
     - 0
     - +11.7 ps; +12.0 ps
     - not read
     - 0 (drc PASS); 0 (drc PASS)
     - 8,385 um2; 11,620 um2 cell area
     - ``release.rst``
   * - ci36
     - bash .ci/run on a clean clone of 1039246 with an empty home, alone on
       the machine after release33c: 15 passed, 0 failed in 37 min 45 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``release.rst``

route4 started from a new synthesis: the register port's RTL changed on the
main branch between route3 and route4 (47,228 cells against 47,394), and its
new reg_clk reset-state synchroniser is the crossing that sign-off found
unlisted. Runs route2 and route3 are the same layout; route3 only renamed two
buffers.
