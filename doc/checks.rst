Own checks
==========

The sign-off command judges timing in both modes, port budgets, clock-pin slew
at the typical corner, the arrival of port registers, placement, routing, the
power grid, equivalence of the final netlist, the testbench on RTL and
netlists, DRC and LVS. The targets that it does not measure are held by the
project's own scripts in ``scripts/``. Each script prints its figures as it
runs and exits with a non-zero status on a miss, on a missing input, on a line
that it cannot parse, on an empty result and on an input of the other part,
so that a check that cannot run fails. You run each check with its make target
from ``tools/checks.mk``, ``flow/release.mk`` or the ``Makefile``, for one
part at a time (section Parts). The outputs go to ``BUILD/checks/``, where
``BUILD`` is the part's build folder, ``build`` for ``turaco_rte`` and
``build/turaco_rte6`` for ``turaco_rte6``.

Parts
-----

The project builds two parts from one RTL. ``turaco_rte`` is release 2.0,
with four scatterers. ``turaco_rte6`` is a short wrapper that instantiates
``turaco_rte`` as ``u_rte`` with six (Turaco-RTE specification, section
Turaco-RTE6). You name the part with ``LEVEL`` on make's command line.
Without it make takes ``turaco_rte``. Any other value stops make with "LEVEL
must be one of turaco_rte turaco_rte6".

::

   make own-checks
   make own-checks LEVEL=turaco_rte6

.. list-table::
   :header-rows: 1

   * - Item
     - ``turaco_rte``
     - ``turaco_rte6``
   * - scatterers (``N_SCAT``) and ``ID``
     - 4, 0x52544503
     - 6, 0x52543601
   * - design description: RTL files and bench defines
     - ``design.json``, no define
     - ``designs/turaco_rte6.json``, ``N_SCAT`` = 6
   * - flow settings
     - ``flow/turaco_rte.mk``
     - ``flow/turaco_rte6.mk``
   * - sign-off configuration
     - ``signoff/turaco_rte.toml``
     - ``signoff/turaco_rte6.toml``
   * - build folder
     - ``build/``
     - ``build/turaco_rte6/``
   * - final layout (``FINAL_VARIANT``)
     - the flow's own (``base``)
     - the ECO stage's on it (``eco``)
   * - earlier layouts it is held to
     - release 2.0 (``make release-check``); release 1.2 for sign-off's
       frozen checks (``make start-check``)
     - release 3.2, run rte6f's final DEF (``make release-check``)

Settings
~~~~~~~~

Each part's settings file includes ``flow/common.mk``, which holds what both
parts share: libraries, macros, constraints, hooks and routing layers. The
part's file holds every value that the derivative may need to move, each with
its reason.

- Outline (``DIE_AREA``, ``CORE_AREA``) and margins.
- Pin pitches, macro channel (``MACRO_CHANNEL_UM``) and capture offset
  (``CAPTURE_OFFSET_UM``).
- M7 bands (``M7_BAND_PITCH_UM``, ``M7_BAND_WIDTH_UM``).
- Grid pitches (``PDN_M5_PITCH_UM``, ``PDN_M6_PITCH_UM``,
  ``PDN_M7_PAIR_UM``).
- Placement density, ``REPAIR_TNS_PERCENT`` and combiner regions
  (``COMBINER_REGIONS``, ``COMBINER_REGION_GAP_UM``,
  ``COMBINER_REGION_DENSITY``).
- Spare grid (``SPARE_GRID_DIVISIONS``).
- Tree builder (``CTS_ARGS`` with ``CTS_MAX_SKEW_PS`` and
  ``CTS_MAX_SLEW_PS``).
- Hook-up of the memory clock gates and the ungated macro
  (``MACRO_CLOCK_DRIVERS``). Both parts take ``own``
  (``flow/macro_drivers.tcl``). With ``shared``, which release 2.0 used and
  no part uses now, each gate hangs on a tree net ``MACRO_GATE_LEVELS_UP``
  levels above its nearest leaf buffer (0, the leaf's input net), and the
  ungated macro gets a copy of its nearest leaf buffer at its pins. Each gate pair, the lone gate and the
  ungated macro get a clock buffer of their own, of a cell of
  ``MACRO_DRIVER_CELLS`` (BUFx4f, BUFx6f, BUFx8, BUFx12f), tapping the
  nearest leaf's input net or a net one or two levels above it
  (``MACRO_DRIVER_LEVELS`` = 0 1 2). Gates closer than
  ``MACRO_DRIVER_GROUP_UM`` (10 um) share one buffer.
- Repair margins, ``FINAL_VARIANT`` and ``ECO_SLEW_MARGIN_PERCENT``.

``make release-check`` holds each part's final DEF to release 3.3's. The
single settings file of earlier releases, ``flow/config.mk``, is gone.

Both parts in one run
~~~~~~~~~~~~~~~~~~~~~

``make signoff`` builds and judges both parts, ``turaco_rte`` first, each
through ``make signoff-level``. For a part, that target builds the final
layout, runs sign-off with the part's configuration into
``BUILD/signoff/LEVEL/``, then runs ``make own-checks``. At ``turaco_rte`` it
runs ``make start-check`` before the flow. At each part it runs ``make
release-check`` after the flow and before sign-off. You run
one part alone with ``make signoff-level LEVEL=turaco_rte6``.

How the checks take the part
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every register of ``turaco_rte6`` carries ``u_rte.`` in front of its
``turaco_rte`` path. The scripts therefore find units by the end of their
names (``g_tap[5].u_tap_engine``, ``u_clock_gate.u_cell``) and count the tap
engines from the netlist, never by a name that starts at the top. Each script
also stops on a database, DEF or netlist of another top, so a check that is
given the other part's layout cannot pass.

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - Target
     - What it takes from the part
     - Stops on
   * - ``layout-check``
     - the part's settings file and ``flow/common.mk``, which it includes;
       the top from ``DESIGN_NAME``
     - a synthesized netlist other than the flat top alone; a floorplan or
       placed DEF of another design; a setting in neither file; an include
       line of another form
   * - ``equivalence``
     - the part's RTL files, and its top for the synthesis of the stages,
       the reference, the removal of the scan outputs and the proof
     - a stages' netlist that differs from the part's synthesized netlist; a
       placed netlist without the top
   * - ``clock-check-cts``, ``clock-check-final``
     - ``LEVEL``; the lane report carries the part in its title
     - a database of another design
   * - ``clock-table``
     - ``LEVEL``; the 13 memory clock gates by the end of their names
     - a database of another design; a gate count other than 13
   * - ``final-layout-check``
     - ``--level``, which both DEFs must hold
     - a DEF of another design
   * - ``scan-flush``
     - the part's top and bench defines; the bench instantiates
       ``turaco_rte`` at ``N_SCAT`` = 4 and ``turaco_rte6`` at 6
     - a netlist other than the flat top alone; a bench part that the
       netlist does not hold (the build fails)
   * - ``fourstate``
     - the part's RTL files and bench defines
     - a log without the line "fourstate: N_SCAT n" for the design
       description's ``N_SCAT``; an ``ID`` other than the part's
   * - ``latency``, ``latency-rtl``
     - the part's RTL files, bench defines, final netlist and SDF
       (``LEVEL_SS.sdf``, ``LEVEL_FF.sdf``)
     - a log whose part line names another part, or that has none; an SDF of
       another name
   * - ``macro-paths``
     - at ``turaco_rte`` the release 2.0 and release 1.2 layouts; at
       ``turaco_rte6`` its own final layout alone, with 13 gates
     - a database of another design
   * - ``layout-picture``
     - ``runs/layout.png`` or ``runs/layout_turaco_rte6.png``; the gates by
       the end of their names
     - a gate count other than 13
   * - ``units``, ``units-placed``
     - the tap engines counted from the netlist against the part's
       ``N_SCAT``; one picture of each part in ``runs/``
     - a missing tap engine; a count other than ``N_SCAT``
   * - ``handoff``
     - views named after the part (``turaco_rte6.lef``,
       ``turaco_rte6_SS.lib``, ``turaco_rte6_func.sdc``)
     - a view that names another cell or design; a lane report without its
       SS or FF rows

The limits are the same at both parts. Macro-paths compares with release 1.2
only at ``turaco_rte``, since ``turaco_rte6`` has no earlier layout.

Bad inputs at the part
~~~~~~~~~~~~~~~~~~~~~~

Each changed script was seen to fail on a bad input at ``turaco_rte6`` on
2026-12-26, between 04:27 and 04:53. The bad inputs were copies in a scratch
folder, or the other part's files. None of them is kept.

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - Target
     - Bad input
     - Outcome
   * - ``layout-check``
     - a copy of ``flow/turaco_rte6.mk`` with ``CORE_AREA`` moved 1 um
     - ``core_rows_gap_um`` 0.948 um, FAIL
   * - ``layout-check``
     - a copy of ``flow/turaco_rte6.mk`` without its include
     - stops: "MIN_ROUTING_LAYER is not set"
   * - ``layout-check``
     - ``turaco_rte``'s placed DEF at ``LEVEL=turaco_rte6``
     - stops: the DEF "holds design turaco_rte, not turaco_rte6"
   * - ``clock-check-cts``
     - a copy of the clock-tree database with the gate of trajectory macro
       3 cut from its clock
     - ``gated_macro_pins_timed`` 14 of 15, FAIL at SS and FF
   * - ``clock-check-final``, ``macro-paths``
     - ``turaco_rte``'s final database at ``LEVEL=turaco_rte6``
     - stops: it "holds design turaco_rte, not the level turaco_rte6"
   * - ``scan-flush``
     - the final netlist with ``SE`` of tap engine 5's first scan flop tied
       low
     - 1,260 wrong bits on chain 0, FAIL
   * - ``scan-flush``
     - the bench run without the part's define
     - the build fails: the netlist holds no module ``turaco_rte``
   * - ``equivalence``
     - a copy of the placed database with one input of the AND gate before
       a tap engine 5 product flop moved to the gate's other input net
     - NOT-EQUIVALENT at ``dac0_i[3]``, exit 1
   * - ``latency-rtl``
     - the bench run without the part's define
     - FAIL: "the bench ran part turaco_rte, not the level turaco_rte6"
   * - ``fourstate``
     - the bench run without the part's define
     - FAIL: "the bench did not run 6 scatterers"
   * - ``handoff`` (view check)
     - views whose cell is named ``turaco_rte``: a Liberty view, the LEF
       abstract, a mode SDC and the GDS, one at a time
     - stops, for instance "the LEF macro in ... is turaco_rte, not
       turaco_rte6"
   * - ``handoff`` (view check)
     - a lane report without its FF rows
     - stops: the report "lacks the four FF lanes of its summary"
   * - ``units``
     - a netlist without tap engine 2
     - stops: "tap engine 2 missing"
   * - ``units`` (spans)
     - a placed DEF with tap engine 2's product flops renamed to tap 7
     - stops: "product flops of tap engines 0, 1, 3, 4, 5, 7 only: a tap
       engine is missing"
   * - ``layout-picture``
     - a final DEF with one memory clock gate renamed
     - stops: "found 12 memory clock gates, not 13"

Running the checks
------------------

The targets below run at the part that ``LEVEL`` names, unless the row says
otherwise.

.. list-table::
   :header-rows: 1

   * - Target
     - Reads
     - Runs in
   * - ``make layout-check``
     - the part's settings file and ``flow/common.mk``, the synthesized
       netlist, the floorplan DEF and the placed DEF
     - CI, after ``make place``, at both parts
   * - ``make equivalence``
     - the placed database against the RTL
     - CI, after ``make place``, at both parts
   * - ``make clock-check-cts``
     - the clock-tree database, with placement parasitics
     - ``make signoff``
   * - ``make clock-check-final``
     - the final database and its SPEF
     - ``make signoff``
   * - ``make final-layout-check``
     - the final DEF, and the placed DEF for the reserved bands
     - ``make signoff``
   * - ``make scan-flush``
     - the final netlist
     - ``make signoff``
   * - ``make fourstate``
     - the RTL, with the gate cell model and the part's bench defines
     - ``make signoff``
   * - ``make latency``
     - the final netlist with the SDF of SS and FF, and the RTL with the
       gate cell model
     - ``make signoff``, ``make handoff``
   * - ``make latency-rtl``
     - the RTL alone, with the gate cell model; needs no layout
     - by hand; writes ``BUILD/checks/latency/latency_rtl.rst``
   * - ``make macro-paths``
     - the final database and SPEF at SS and FF; at ``turaco_rte`` also
       those of the release 1.2 layout that ``make start`` rebuilds
     - ``make signoff``; writes the macro-path report
   * - ``make start-check``
     - the rebuilt release 1.2 final DEF and ``flow/release_1_2.sha256``;
       ``turaco_rte`` only
     - ``make signoff``, before the flow
   * - ``make release-check``
     - the part's final DEF and ``flow/release_3_3_turaco_rte.sha256`` or
       ``flow/release_3_3_turaco_rte6.sha256``
     - ``make signoff``, after the flow and before sign-off
   * - ``make layout-picture``
     - the final DEF
     - by hand; writes ``runs/layout.png`` (``turaco_rte``) or
       ``runs/layout_turaco_rte6.png`` with a ring round each memory clock
       gate (``scripts/mark_gates.py``)
   * - ``make units``
     - the final database and its SPEF
     - by hand; writes the placement picture by unit of the final layout
   * - ``make units-placed``
     - the placed database, with placement estimates
     - by hand; writes the placement picture by unit of the placed layout
   * - ``make clock-table``
     - the clock-tree database with the flow's clock wire estimate, the
       globally routed database with its routes' parasitics, and the final
       database with its SPEF, at SS and FF
     - ``make own-checks``; writes the core_clk sink table (section Clock
       sink table)
   * - ``make own-checks``
     - ``fourstate``, both clock checks, ``clock-table``,
       ``final-layout-check``, ``scan-flush``, ``latency`` and
       ``macro-paths``
     - ``make signoff``, at each part
   * - ``make handoff``
     - the hand-off views of both parts against each final layout's DEF,
       netlist, GDS, SPEF, clock figures and port timing at SS, TT and FF;
       ``make handoff-level LEVEL=...`` does one part
     - by hand, after ``make signoff``
   * - ``make gate-test``
     - the three gated RAM wrappers with the macro models and the clock
       gate cell model
     - ``make test``
   * - ``make gate-test-late``
     - the same test with the bad gate copy whose enable acts one cycle late;
       passes only when the test reports the pulse misses
     - by hand
   * - ``make duty``
     - the top-level testbench's workload run on the release 2.0 RTL and on
       the release 1.2 RTL of commit cbe8af6
     - by hand; writes the duty table of the memory clock gates

The gate test and the duty run do not depend on the part. The gate test
reads the RAM wrappers, which both parts share. The duty run reads
``design.json``, so it runs ``turaco_rte``'s RTL at either ``LEVEL``. Only
their output folders follow ``BUILD``.

The checks of the release 1.2 ECO (``make eco-layout-check``, ``make
m1-mask-check``, ``make eco-picture`` and the ECO's own ``make start-check``
on release 1.1) left this tree with ``make mark-eco`` and are in commit
cbe8af6.

A clock check runs four times, at the SS and FF corners in the functional and
the shift mode. It writes its figures to ``BUILD/checks/STAGE/`` and the
per-lane skew report, from the functional runs at both corners, to
``BUILD/checks/STAGE/lane_skew.rst``. That report is the hand-off view of the
converter lanes, and you take its summary table into the hand-off notes.

The equivalence target synthesizes the part's RTL once more with the inner
stages that guide the proof, and stops unless that netlist equals the flow's
synthesized netlist byte for byte. The proof holds ``scan_en`` at 0, leaves the
scan outputs out of both designs, and takes an unknown value of the RTL as any
value. Glitches on clocks and resets are not checked, since the block has
several clocks. At ``turaco_rte`` layout-check takes under a second,
equivalence about two minutes (most of it the synthesis), a clock check about
15 seconds, the latency sweep about 4 minutes, the macro-path report about 10
seconds for its four sessions and the other targets under 10 seconds each. In
run latency4 ``make own-checks`` took 4 minutes 2 seconds.

Checks and results
------------------

The figures in this section and the sections below are those of
``turaco_rte``'s release 2.0 layout, on which each check was first seen to
fail and pass. The limits hold at both parts. The figures of both parts'
release 3.3 layouts stand in Integration notes and in the run records. The bad inputs of the part
mechanism are in section Bad inputs at the part.

The figures come from the own checks on the release 2.0 layout of run
resp1, the whole sign-off of release 2.0, which ran between 02:25 and 02:31
on 2026-12-26 (layout check, equivalence, clock checks, macro paths). Run
latency4 ran ``make own-checks`` again on the same layout, from 02:59, and
gave the same figures; the four-state, final-layout, scan-flush and
clock-tree rows are its own. Times are at the SS corner, with the FF figure
in parentheses, in the functional mode. In the shift mode the gated macro
pins take no clock (row below). Most bad inputs were copies of the databases
of the release 1.0 flow runs between 14:05 and 14:28, edited by hand in a
scratch folder. The bad inputs of the items that release 2.0 added or
changed are named in their rows. None of them is kept.

.. list-table::
   :header-rows: 1
   :widths: 14 28 10 12 16 20

   * - Check
     - What it measures
     - Limit
     - Requirement
     - Last figure
     - Seen to fail on
   * - core rows (``layout-check``, ``core_rows_gap_um``)
     - the largest distance between an edge of the ``CORE_AREA`` setting
       and the same edge of the floorplan's rows
     - 0.27 um (one row)
     - Interfaces and floorplan
     - 0.244 um
     - ``CORE_AREA`` moved 1 um in a copy of the settings: 0.948 um, FAIL
   * - starting utilization (``layout-check``)
     - the synthesized netlist's cell and macro area over the floorplan's
       core
     - 52% (±1)
     - Interfaces and floorplan
     - 52.21% of 47,408 cells of the release 2.0 synthesis
     - a floorplan DEF 60 rows lower (release 1.0): 57.86%
   * - outline setting (``layout-check``)
     - ``DIE_AREA``, as long side over short side
     - 1.3
     - Interfaces and floorplan
     - 1.051
     - ``DIE_AREA`` 220 um wide in a copy of the settings (02:53): 1.322,
       "27 checks, 1 failed", exit 1
   * - macro keep-outs and halos (``layout-check``)
     - a soft blockage over each macro's half of its pin channel; no row and
       no cell within ``MACRO_ROWS_HALO_X`` and ``_Y`` of a macro
     - 14 of 14; none
     - Interfaces and floorplan
     - 14 of 14; 0 rows, 0 cells
     - one blockage removed: 12 of 14; one buffer moved beside a capture
       macro: 1 cell
   * - macro orientation (``layout-check``)
     - the edge with the signal pins faces at least ``MACRO_CHANNEL_UM`` of
       free core
     - 14 of 14
     - Interfaces and floorplan
     - 14 of 14
     - trajectory macro 0 turned to R0: pins against the core edge
   * - pin sides and lanes (``layout-check``)
     - every port on its planned edge; each converter lane contiguous on the
       south edge with its clock in the middle
     - 183 ports, 4 lanes
     - Interfaces and floorplan
     - 183 of 183, 4 of 4
     - ``dac_fclk[0]`` and ``dac0_i[0]`` swapped: lane 0's clock at
       position 0
   * - scan chains (``layout-check``)
     - each chain traced from ``scan_in`` to ``scan_out`` through buffers and
       inverters: the clock domain of every flop, falling-edge flops first,
       no chain ending on a synchronizer's first stage, every flop on a chain
     - 8 chains: 6 on core_clk, 1 on adc_fclk, 1 on reg_clk
     - Clocks; Verification and sign-off
     - 1,547, 1,543, 1,529, 1,536, 1,532, 1,539, 295 and 94 flops; 9,615 of
       9,615
     - one ``SI`` pin taken off its net: chain 7 ends on
       ``ready_sync.stage1`` after 7 flops, 86 flops on no chain
   * - routing layers and M7 bands (``layout-check``)
     - ``MAX_ROUTING_LAYER``; M7 tracks inside the floorplan's reserved bands;
       band width against ``M7_BAND_WIDTH_UM``; supply straps in a band
     - M7; a third; none
     - Interfaces and floorplan
     - M7; 960 of 2,734 tracks (35.1%); 0 straps
     - ``MAX_ROUTING_LAYER = M8``; bands 6 um wide: 27.2%
   * - equivalence (``equivalence``)
     - the placed netlist against the RTL, as above
     - proved (exit 0)
     - Verification and sign-off
     - equivalent (exit 0), release 2.0 placed database, 02:26
     - the placed database of 14:25 against the RTL after the register-port
       change of 14:42: not equivalent at ``reg_ack`` (exit 1)
   * - core_clk insertion and skew (``clock-check-*``)
     - late latency from the ideal clock edge to every flop and macro clock
       pin on core_clk; skew is the spread of these latencies
     - 350 ps; 80 ps
     - Targets
     - clock tree 297.9 and 67.3 ps (188.7, 54.4); final 278.4 and 57.1 ps
       (174.8, 45.8); 9,240 sinks
     - root buffer made a BUFx2 and one leaf buffer an HB1xp67: 471.6 and
       238.8 ps
   * - gated macro clock pins (``clock-check-*``)
     - in the functional mode, each of the 15 macro clock pins behind the
       13 memory clock gates has a core_clk arrival, and its slew; in the
       shift mode, none of them is clocked
     - 15 of 15 timed; 227 ps (macro Liberty); 15 of 15 unclocked
     - Targets
     - final 15 of 15, 74.9 ps (32.5 ps), 15 of 15 unclocked in shift;
       clock tree 77.1 ps (35.0 ps)
     - a copy of the final database with the gate of trajectory macro 3 cut
       from its clock: ``gated_macro_pins_timed`` 14 of 15, FAIL
   * - dac_fclk insertion and spread (``clock-check-*``)
     - core_clk pin to each ``dac_fclk`` pin, late and early; the spread of
       the three, late and early
     - 420 ps; 100 ps
     - Targets
     - clock tree 377.4 and 4.6 ps (220.2, 3.5); final 362.3 and 3.4 ps
       (211.2, 1.6)
     - output buffer of ``dac_fclk[2]`` made an HB1xp67: 571.4 and 195.2 ps
   * - ADC lane (``clock-check-*``)
     - for each bit and each capture flop, the pin-to-flop data delay minus
       the adc_fclk pin-to-flop clock delay, at the setup and the hold check
     - ±100 ps
     - Targets
     - clock tree −43.7 ps (−24.8); final −43.2 ps (−24.2)
     - falling-edge capture branch driven by an HB1xp67: −207.2 ps
   * - DAC switching window (``clock-check-*``)
     - each bit's switching time after its core_clk edge minus the forwarded
       clock's insertion, which counts from the midpoint between forwarded
       clock edges; reported and not judged
     - ±150 ps
     - Targets
     - final −76.7 to +64.6 ps (−44.7 to +31.4), 60 of 60 bits inside
     - not judged: sign-off holds the port budgets
   * - clock-path slew (``clock-check-*``)
     - where the SDC sets ``set_max_transition -clock_path``, the slew at
       every pin of the clock trees, from the clock ports through buffers,
       inverters and clock gates to the clock pins
     - the SDC's
     - Verification and sign-off
     - the SDC sets no such limit, and nothing is held
     - a copy of the SDC with a 20 ps limit: 8,730 of 11,542 pins over
   * - SLVT share (``final-layout-check``)
     - SLVT cells over all standard cells; taps, fillers and decaps are left
       out
     - 28%
     - Targets
     - 0% (0 of 55,598)
     - the simple gates of a final DEF made SLVT: 76.22%
   * - M7 track use (``final-layout-check``)
     - M7 shapes of every net and pin inside the reserved bands; band tracks
       that no shape comes within one spacing of, over all M7 tracks
     - none; a third
     - Interfaces and floorplan
     - 0 shapes of 7,376; 960 of 2,734 (35.1%)
     - one VDD strap moved into a band: 1 shape; bands 6 um wide: 27.2%
   * - scan flush (``scan-flush``)
     - a pseudo-random pattern shifted through all 8 chains of the final
       netlist with ``scan_en`` at 1, in four states, and every bit compared
       at ``scan_out`` after the traced chain length and polarity
     - no wrong or unknown bit
     - Verification and sign-off
     - 8 chains, 9,615 flops, 3,158 cycles, 0 wrong
     - ``SE`` of one chain-2 flop tied low: 1,206 wrong bits on chain 2
   * - four-state reset (``fourstate``)
     - RTL with the shortest reset (3 reg_clk cycles, all clocks running),
       then 2 us with one register read: ``reg_ack``, ``dac_fclk`` and the
       DAC data at every core_clk edge
     - no unknown bit
     - Verification and sign-off
     - 4,884 samples of 64 outputs, 0 unknown; ``ID`` read 0x52544503
     - a copy of the RTL whose DAC divider has no reset: 14,652 unknown
   * - macro paths (``macro-paths``)
     - worst hold and setup at the macros' inputs, setup from their read
       data, and the clock-gating setup and hold at each gate's ``ENA``;
       reported, and judged only by the gate count
     - 13 gates on release 2.0, none on release 1.2
     - Verification and sign-off
     - 13; worst gate setup +204.0 ps at SS, gate hold +76.8 ps at FF;
       section Macro paths
     - the release 1.2 layout without ``GATES=0``: "cannot run: found 0
       memory clock gates, not 13"
   * - start of the comparison (``start-check``)
     - SHA-256 of the rebuilt release 1.2 final DEF against the committed
       one
     - equal
     - Verification and sign-off
     - OK (run start20)
     - a copy with ``spare_0_flop`` moved 0.054 um: ``6_final.def: FAILED``
   * - release 2.0 layout (``release-check``)
     - SHA-256 of ``turaco_rte``'s final DEF against release 2.0's
     - equal
     - Verification and sign-off
     - OK (final DEF of 05:13, 2026-12-26)
     - a copy with one filler cell moved 100 um: ``6_final.def: FAILED``

Releases that the parts are held to
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Hash checks hold each part to its released layout. Each stops make with an
error when the DEF differs. ``make signoff`` runs ``start-check`` at
``turaco_rte`` alone and ``release-check`` at each part. ``release-check``
takes the hash file that the part's ``RELEASE_SHA_LEVEL`` names in
``flow/release.mk``, and stops with "release-check: no release hash for
LEVEL" where none is named.

Release 1.2. Sign-off's ``frozen`` check compares the release 2.0 final
layout with the release 1.2 final layout (ports, pins, pin order and
outline). ``make start`` rebuilds that layout from a snapshot of commit
cbe8af6 with the snapshot's own scripts, which rebuild releases 1.1 and 1.0
from their snapshots first, and ``make start-check`` runs ``sha256sum
--check`` on its final DEF against ``flow/release_1_2.sha256``, the hash of
run mark3's final DEF. ``make signoff`` runs it before the flow. In run
start20 the rebuilt DEF passed.

Bad input. A copy of the start DEF with ``spare_0_flop`` moved by 0.054 um.
The check printed ``6_final.def: FAILED`` and "the rebuilt release 1.2 layout
differs from the released one", and make stopped with an error.

Release 2.0. Both parts share the flow's scripts and ``flow/common.mk``. A
change to a shared file could move ``turaco_rte`` off its signed-off layout.
``make release-check`` runs ``sha256sum --check`` on ``turaco_rte``'s final
DEF against ``flow/release_2_0.sha256``, the hash of the final DEF of runs
resp1 and release4. ``make signoff`` runs it after ``turaco_rte``'s flow and
before its sign-off. The final DEF that the shared flow wrote at 05:13 on
2026-12-26 passed.

Bad input. A copy of that DEF with the filler cell ``FILLER_0_1014`` moved
100 um east. The check printed ``6_final.def: FAILED`` and "release-check:
turaco_rte's final DEF differs from release 2.0's".

Release 3.0. ``make release-check`` at ``turaco_rte6`` runs ``sha256sum
--check`` on its final DEF (the ECO stage's) against
``flow/release_3_0_turaco_rte6.sha256``, the hash of run rte6e's final DEF
(4ce1ede8...2aae66). Run rep6 rebuilt that DEF byte for byte from a clean
clone of commit 9cdc6bc with an empty home folder (``make LEVEL=turaco_rte6
NUM_CORES=8 eco``, 5 minutes), and the check passed there and on the main
build.

Bad input. A copy in run rep6's clone with the filler cell
``FILLER_0_1004`` moved 100 um east. The check printed ``6_final.def:
FAILED`` and "release-check: turaco_rte6's final DEF differs from release
3.0's", and make stopped with an error. With the DEF restored it printed
``6_final.def: OK``.

Release 3.2. ``make release-check`` at ``turaco_rte6`` now takes
``flow/release_3_2_turaco_rte6.sha256`` (``RELEASE_NAME`` release 3.2), the
hash of run rte6f's final DEF (bab3877f...0e5e).
``flow/release_3_0_turaco_rte6.sha256`` stays as the record of release 3.0.
During run s6f a ``make release-check`` in the same build folder rebuilt the
layout from the floorplan and gave the same hash. At ``turaco_rte`` the
check passed on the final DEF that release 3.2's scripts rebuilt (run
rte32).

Bad input. A copy of rte6f's final DEF with the filler cell
``FILLER_0_1003`` moved 100 um east, checked by ``sha256sum --check
--strict`` against the 3.2 hash file in a scratch folder on 2026-12-26, as
the target runs it. It printed ``6_final.def: FAILED``. The unchanged copy
printed ``6_final.def: OK``. The make target itself was not run on it.

Release 3.3. Both parts have new layouts from the RTL of release 3.3, so
``make release-check`` takes ``flow/release_3_3_turaco_rte.sha256`` (run
rte33d, 95a5e3cc...9ffb) and ``flow/release_3_3_turaco_rte6.sha256`` (run
rte6g, 8ddbf020...b9cd), with ``RELEASE_NAME`` release 3.3 for both. The hash
files of releases 2.0, 3.0 and 3.2 stay as their records.

Bad input. A copy of rte33c's final DEF (an earlier layout of release 3.3)
with the filler cell
``FILLER_0_1014`` moved 100 um east, checked by ``sha256sum --check
--strict`` against the hash file of that layout in a scratch folder on
2026-12-27. It
printed ``6_final.def: FAILED`` and exit 1. The unchanged copy printed
``6_final.def: OK``. The make target itself was not run on it.

IR feed points
~~~~~~~~~~~~~~

``scripts/feed_points.py`` writes a part's sign-off ``[power]`` sources from
its settings file: the M7 straps of the power grid hook at each 20 um feed
point of the top's M8 straps. It reads ``DIE_AREA``, ``CORE_AREA``, the band
settings and ``PDN_M7_PAIR_UM``, and stops when one is missing. The source
lists of ``signoff/turaco_rte6.toml`` come from it. You write a part's lists
again when its outline or grid moves.

::

   python3 scripts/feed_points.py flow/turaco_rte6.mk

For ``flow/turaco_rte.mk`` it printed the 224 sources of
``signoff/turaco_rte.toml`` (112 VDD, 112 VSS) exactly. Given ``/dev/null`` it
printed "feed-points: /dev/null has no DIE_AREA" and exited 1.

Macro paths
~~~~~~~~~~~

``make macro-paths`` runs ``scripts/macro_paths.tcl`` at SS and at FF, one
corner a session, on the part's final database. At ``turaco_rte`` that is the
release 2.0 final database, and the report also reads the release 1.2 final
database that ``make start`` rebuilds. At ``turaco_rte6`` it reads the
part's own final layout alone, since no earlier layout exists. Each layout
is read with its own SPEF, the functional SDC, propagated clocks and the
SDC's derates. For each it reports the worst hold and setup slack at the
macros' inputs and the worst setup slack from their read data. On a layout
with gates it also reports the clock-gating setup and hold at the ``ENA``
pin of each of the 13 memory clock gates, which it finds by the end of their
names. It writes ``BUILD/checks/macro_paths/LEVEL_CORNER.txt`` for the
part's final layout, and ``release_1_2_CORNER.txt`` at ``turaco_rte``. It stops with exit 1 on a
missing input, on a database of another design, on macros other than 14, on
a group with no timed path, and on a gate count other than the one expected:
13 on each part's final layout, and 0 (``GATES=0``) on release 1.2. It judges no slack. Sign-off's timing does.

.. list-table::
   :header-rows: 1

   * - Path group
     - Corner
     - 1.2 (mark3 layout)
     - 2.0 (resp1 layout)
   * - hold to macro inputs
     - FF
     - +11.8 ps, trajectory 5 ``wd_in[55]``
     - +11.1 ps, trajectory 7 ``wd_in[40]``
   * - hold to macro inputs
     - SS
     - +90.1 ps
     - +93.4 ps
   * - setup to macro inputs
     - SS
     - +285.4 ps
     - +286.1 ps
   * - setup from macro read data
     - SS
     - +310.4 ps
     - +333.6 ps
   * - gate enable setup, worst of 13
     - SS
     - none
     - +204.0 ps, capture file 0
   * - gate enable hold, worst of 13
     - FF
     - none
     - +76.8 ps, trajectory macro 0

These figures are those of run resp1, and run latency4 gave the same. Power:
memory clock gates (release 2.0), section Macro paths before and after,
discusses them.

Bad input. The release 1.2 layout given without ``GATES=0``, so that 13 gates
were expected. The script printed "cannot run: found 0 memory clock gates,
not 13" and exited 1.

Clock sink table
~~~~~~~~~~~~~~~~

``make clock-table`` lists every core_clk sink of the part with its late
arrival and the chain of tree cells above it. It runs
``scripts/clock_table.tcl`` six times, one session a stage and corner, at SS
and FF:

- the tree stage (the clock-tree database, with the flow's clock wire
  estimate on M5 and placement parasitics);
- global route (the globally routed database, its routes as estimated
  parasitics);
- the final layout (the final database and its SPEF).

Each session writes ``BUILD/checks/clock_table/STAGE_CORNER.tsv``, one line
a sink, with the sink's kind (register, gated macro pin or ungated macro
pin), pin and late arrival, and each tree cell from the leaf up with its
master, place, fanout, wire length and input arrival. The write clock pins
of the macros, which the timer does not count as register clock pins, are
listed too, so the table holds three sinks more than the clock check.
``scripts/clock_table.py`` then writes ``STAGE_CORNER.txt`` with the spread
and skew, the latest and earliest sinks, each kind's range and mean, each
gated and macro pin with its gate and driver, the latest and earliest leaf
branches, the registers by the tree's second-level branch with the branch
driver's fanout and wire, and the latest registers. Make prints the first
line of each summary.

::

   make clock-table LEVEL=turaco_rte6

``make own-checks`` runs it after the clock checks. It judges no limit. The
clock checks hold the skew. It exits 1 on a missing setting or input, a
corner other than SS or FF, a database of another design, a gate count other
than 13, a sink with no core_clk arrival, fewer than 1,000 sinks, and a line
of the table that it cannot parse. The Turaco-RTE6 runs, section Clock
respin (ct30, x1, x2, rte6f), give its figures on release 3.0's and release
3.2's layouts (runs ct30 and ct6f).

Bad inputs, at ``turaco_rte6`` on 2026-12-26:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Outcome
   * - ``scripts/clock_table.tcl`` with ``LEVEL=turaco_rte`` on
       ``turaco_rte6``'s database
     - "clock-table SS: cannot run: ... holds turaco_rte6, not
       turaco_rte", exit 1
   * - ``scripts/clock_table.py`` on a table cut to 500 lines
     - "clock-table: ... holds 499 sinks", exit 1
   * - ``scripts/clock_table.py`` on a table with an unknown kind
     - "clock-table: ...:3: unknown kind flip", exit 1

Layout picture
~~~~~~~~~~~~~~

``make layout-picture`` draws the final layout into ``runs/layout.png`` at
``turaco_rte`` or ``runs/layout_turaco_rte6.png`` at ``turaco_rte6``, and
then runs ``scripts/mark_gates.py``, which reads the gates' places from the
final DEF and draws a ring round each of the 13 memory clock gates. It finds
the gates by the end of their names (``u_clock_gate.u_cell``) and counts from
the DEF's die origin. It stops with exit 1 on a DEF without ``UNITS`` or
``DIEAREA`` and on a gate count other than 13. Make then stops with an
error, and the picture keeps no ring.

Bad inputs. The release 1.2 final DEF. The script printed "cannot run: found
0 memory clock gates, not 13" and exited 1. A final DEF of ``turaco_rte6``
with one gate renamed gave "found 12 memory clock gates, not 13".

Placement picture by unit
~~~~~~~~~~~~~~~~~~~~~~~~~

``make units`` draws the final layout by unit, with the worst setup path and
the widest tap-to-combiner bus over it, at SS in the functional mode.
``make units-placed`` draws the placed layout the same way, with placement
estimates and ideal clocks, and writes its netlist from the database.
``scripts/unit_dump.tcl`` writes the cells and nets,
``scripts/report_spans.tcl`` the spans, and ``scripts/unit_picture.py`` the
picture and the figures by unit (``units.txt``). One picture of each part
stands in ``runs/``.

.. list-table::
   :header-rows: 1

   * - Part
     - ``make units``
     - ``make units-placed``
   * - ``turaco_rte``
     - ``runs/placement_units.png``
     - ``BUILD/checks/units_placed/placement_units.png``
   * - ``turaco_rte6``
     - ``BUILD/checks/units/placement_units.png``
     - ``runs/placement_units_turaco_rte6.png``

Both scripts find units by the end of their names and count the tap engines
from the netlist. The picture stops unless the count equals the part's
``N_SCAT`` (the design description's define, else 4) and the indexes run
from 0 without a gap. The span report stops unless the product flops of every
tap engine are there, under one path.

Bad inputs (``turaco_rte6``, 2026-12-26). A netlist without tap engine 2: the
picture stopped with "tap engine 2 missing". A placed DEF whose tap engine 2
product flops were renamed to tap 7: the span report stopped with "product
flops of tap engines 0, 1, 3, 4, 5, 7 only: a tap engine is missing".

Latency at the pins
-------------------

``make latency`` measures the requirement's ADC-pin-to-DAC-pin latency at
zero programmed delay on the part's final layout. ``flow/write_sdf.tcl``
writes the SDF of SS and of FF (``LEVEL_SS.sdf``, ``LEVEL_FF.sdf``), one
corner a session, from the final database, its SPEF and the functional SDC. ``scripts/cell_models.py`` writes run-time cell models
outside the repository, and fails on a cell of the netlist that has no model.
The simulator then runs ``tb/latency_tb.sv`` on the final netlist with each
SDF, and on the RTL without delays with the gate cell model, at 48 adc_fclk
phases each (144 runs, 4 at a time, about 4 minutes). Timing checks are off,
so that a synchroniser that samples near an edge takes one value and the
sweep sees both outcomes.

The bench sets the identity echo of the top-level testbench (one scatterer at
delay 0, phasor (1, 0), shift 0), sends four marker samples against a
background whose every bit differs from the marker, two on rising and two on
falling adc_fclk edges, and stamps the adc_fclk edge at the pin and the time
at which each DAC lane's last bit settles to the marker. It fails if a lane
shows a marker other than once, if a latency exceeds 16.0 ns, or if STATUS at
the end lacks ``eb_running`` or holds a buffer flag or ``tap_miss``.
``scripts/latency_report.py`` reads every log, fails on a missing phase, a
missing or unparsed line, a run without its PASS line and a cycle count that
does not match its time, and writes ``BUILD/checks/latency/latency.rst``, the
hand-off view of the latency. In run latency4 each gate-level log reports
55,374 of 55,374 cells annotated and the 14 macros timed at their pins.

The bench takes its part from ``N_SCAT``, which the design description's
defines pass: ``turaco_rte`` at 4, the bench's default, and ``turaco_rte6``
at 6. Any other size has no part and stops the build. The bench reads
``ID`` and expects the part's value, 0x52544503 (releases 1.2 and 2.0) or
0x52543601, and prints a part line with the part, its scatterers and ``ID``.
The report fails on a log without that line, on a part other than ``LEVEL``
and on an SDF other than the part's.

``make latency-rtl`` runs the RTL phase alone, 48 runs, and needs no layout.
Its report, ``BUILD/checks/latency/latency_rtl.rst``, judges the RTL runs by
the same rules. Run at ``LEVEL=turaco_rte6`` without the part's define, the
bench simulated ``turaco_rte``, and the report failed with "the bench ran
part turaco_rte, not the level turaco_rte6" for each run.

The figures below are ``turaco_rte``'s. On the release 2.0 layout in run
latency4 the worst latency was 15.615 ns
(20 cycles) at SS, 15.403 ns (20 cycles) at FF and 15.208 ns (19 cycles) in
the RTL, at phases 751.2, 16.7 and 16.7 ps after a core_clk rising edge. 24 of
the 48 SS phases and 12 of the 48 FF phases took 20 cycles. Run views4 ran
the sweep again inside ``make handoff`` and gave the same figures. On the ECO
result of release 1.2 (run mark3) the figures were 15.668, 15.440 and
15.208 ns. On the final layout of release 1.0 (run closure1) they were 15.667,
15.439 and 15.208 ns, and a sweep of 96 phases gave 15.675, 15.447 and
15.216 ns.

The first sweep on release 2.0, before the RTL runs took the gate cell model,
failed as a check that cannot run must. All 48 RTL runs stopped at the build,
with no module named ``ICGx8DC_ASAP7_75t_R``, and the report printed an
unparsed line, no PASS line and 0 latency lines for each, "RTL: 0 of 48
phases read" and "FAIL, 289 findings", and make stopped with an error. Its
gate-level runs gave the figures above.

.. list-table::
   :header-rows: 1

   * - Bad input (copies of the release 1.0 logs)
     - Outcome
   * - one SS latency line raised to 16.109 ns (21 cycles)
     - FAIL: worst latency 16.109 ns exceeds 16.0 ns
   * - one line raised to 15.809 ns, still marked 21 cycles
     - FAIL: 21 cycles, 15.809 ns gives 20
   * - one FF log deleted, one SS STATUS line cut short
     - FAIL: missing log, 47 of 48 phases read, an unparsed bench line and
       no STATUS line

Not covered: the SDF carries no OCV derate, the macros have a typical view
only, 17,892 arcs of the release 1.0 netlist from cell outputs to cell outputs
(such as a full adder's CON to SN) are not taken by the cell models, and the
ADC data change midway between edges, not at the 260 ps edges of the ADC
window. Their effect on the figure was not measured. The derate would add
about 5% of the 0.36 ns that the layout adds at SS, and the timing sign-off
covers the internal paths.

Hand-off views
--------------

``make handoff`` writes the views of Integration notes, section Views, into
``BUILD/handoff/``, each named after the part: ``LEVEL.lef``,
``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``, ``LEVEL_func.sdc``,
``LEVEL_shift.sdc`` and the copies ``LEVEL.gds``, ``LEVEL.v`` and
``LEVEL.spef``. The timing views' library is ``LEVEL_CORNER`` and their cell
``LEVEL``, so both parts can stand in one library. It then times the final
layout's converter-lane ports at SS, TT and FF with
``flow/report_port_timing.tcl``, one corner a session, into
``BUILD/handoff/work/port_timing_CORNER.txt``, and checks the views with
``scripts/check_views.py``. The check reads each view as text and compares it
with files that the views are not made from: the ports and directions of the
final netlist, the die and pin places of the final DEF, the band settings of
the flow, the forwarded clocks' insertion that the clock check measured, and
the final layout's own port timing at each corner. It prints one line an item
to ``BUILD/handoff/views_check.txt``, and one ``arc:`` line for each arc that
it compares. It fails on a miss, a missing view, a figure that it cannot find
and a line that it cannot parse. It reads only the files that it names, so
other files in ``BUILD/handoff/`` do not change its outcome.

The check takes the part with ``--level``, and ``make handoff`` passes it.
It stops unless every view names the part. The netlist and its copy hold the
module ``LEVEL`` alone, the GDS has ``LEVEL`` as its one top cell, the SPEF
names the design ``LEVEL``, the LEF abstract holds the macro ``LEVEL``, each
timing view holds the library ``LEVEL_CORNER`` with the cell ``LEVEL``, and
each mode SDC sets ``current_design LEVEL``. It also stops on a lane report
without the four SS and the four FF lanes of its summary. Views of
``turaco_rte6`` named ``turaco_rte`` in a Liberty view, the LEF abstract, a
mode SDC and the GDS, one at a time, each stopped the check (for instance
"the LEF macro in ... is turaco_rte, not turaco_rte6"), and so did a lane
report without its FF rows.

The check also reads the latency view (section Latency at the pins): both
corners' worst figures, a PASS verdict, and the final netlist's SHA-256 as
the one that was simulated.

The figures below are ``turaco_rte``'s. They come from ``make handoff`` on
the final layout of release 2.0, in run views4, which ran from 03:01 on 2026-12-26 after the own checks
of run latency4 and took 4 minutes 16 seconds, most of it the latency sweep.
All 55 items passed. ``make handoff`` passed all 55 items before on release
1.0 (run closure1) and on the ECO results of releases 1.1 and 1.2 (runs
views2 and views3). The bad inputs were copies of the release 1.0 views and
figures in a scratch folder, edited on purpose. None of them is kept.

.. list-table::
   :header-rows: 1
   :widths: 24 36 16 24

   * - Item
     - What it compares
     - Last figure
     - Seen to fail on
   * - copies
     - GDS, netlist and SPEF, byte for byte, with the final layout's
     - equal
     - a missing view: the check stops and fails
   * - abstract size and pins
     - ``SIZE`` against the DEF's die; each of the 183 ports of the netlist
       has shapes only on its planned edge (south for the converter lanes,
       north for the register port, west for the rest), covering the pin's
       place in the DEF; no other pin but ``VDD`` and ``VSS``, each on M7
     - 174.952 x 166.404 um; 183 of 183; 14 straps each
     - ``dac0_i[3]`` moved 0.5 um into the die: 182 of 183; ``VSS``
       renamed: an extra pin and no ``VSS``
   * - abstract directions
     - each port's ``DIRECTION`` against its direction in the netlist
     - 183 of 183
     - ``adc_i[0]`` made an output: 182 of 183
   * - M7 bands in the abstract
     - M7 obstructions and pin shapes inside the bands, which the check
       derives from ``M7_BAND_PITCH_UM``, ``M7_BAND_WIDTH_UM`` and the die
       as the floorplan does
     - 0 of 1,145 shapes
     - an abstract written with the band obstructions kept: 390 of 965
   * - model constraints
     - the SDC of the timing views holds no ``set_driving_cell``
     - none
     - the functional SDC given in its place: 1 line
   * - Liberty ports, directions, clocks and supply
     - each view has a pin for every port and no other pin, each with the
       netlist's direction (a bus bit without its own takes the bus's);
       ``clock : true`` and a minimum period on core_clk, adc_fclk and
       reg_clk; ``VDD`` and ``VSS``, its corner's voltage and ps
     - 183 of 183, none extra, 183 directions, 3 clocks, each corner
     - the SS view given as the FF view: 0.63 V; ``dac0_i[3]`` made an input
       in the TT view: 182 of 183; ``scan_en`` renamed in the FF view: one
       missing, one extra
   * - ADC setup and hold
     - for each of the 16 ADC bits, the setup and hold arcs against
       adc_fclk, on its rising and falling edge, for rising and falling
       data: 64 setup and 64 hold values a corner, read at the constraints'
       slews, against the final layout's own requirement at the pin
     - 64 of 64 each, every corner, 0.0 ps at worst
     - the SS view with the rising-edge setup of ``adc_i[0]`` for rising
       data 20 ps higher: 63 of 64, +20.0 ps
   * - DAC clock-to-output
     - the late and the early core_clk arcs of the 60 DAC bits and the
       three ``dac_fclk`` ports, rising and falling, at the SDC's 20 fF and
       the ideal clock slew, against the final layout's own clock-to-output
     - 120 of 120 and 6 of 6, late and early, every corner, within 0.5 ps
       after the derate (below)
     - the SS view with the ``dac_fclk[0]`` tables already derated by 5%:
       4 of 6 late and early, +17.2 ps
   * - port timing figures
     - each converter-lane port has all its figures, and each arc of the
       view has a figure
     - 64 setup, 64 hold, 126 late and 126 early figures a corner
     - one figure line removed: 2 unmatched; a line cut short, or the TT
       figures given as SS: the check stops and fails
   * - clock-to-output by corner
     - the late core_clk to ``dac_fclk[n]`` arc at 20 fF and an ideal slew:
       SS above TT above FF, and the SS and FF figures within 10% of the
       clock check's insertion at the same corner. That insertion also holds
       the SDC's driver on core_clk and its slew, which the view leaves out,
       and the derates, which the view's output arcs leave out (see below)
     - SS 330.1 against 358.9 ps (−8.0%), FF 194.4 against 209.6 ps
       (−7.3%), ``dac_fclk[0]``
     - the SS view given as the FF view: +60.7%
   * - minimum period by corner
     - each clock's minimum period: SS above TT above FF
     - core_clk 779.0, 553.7, 432.1 ps
     - an FF view written with SS and FF loaded in one session: 779.5 ps at
       FF
   * - mode constraints
     - the clocks of each mode's SDC, and no ``source`` line
     - 6 and 3 clocks
     - the shift SDC given as the functional one: 3 clocks; the flow's own
       shift SDC, which sources the sign-off helper: a sourced file

The FF view written with both corners loaded had the right clock-to-output
arcs but the slow corner's minimum periods, so the check holds both figures
by corner.

The layout's port timing
~~~~~~~~~~~~~~~~~~~~~~~~

The timing script reads the final database, the corner's libraries, the final
SPEF and the SDC that the views were written from, with propagated clocks and
the SDC's derates. It writes the slews at the ports, the loads on the outputs
and, for each port, the figures that the view's arcs stand for.

- A setup value is the data delay from the pin to the capture flop, less the
  clock delay from the adc_fclk pin, plus the flop's setup time. A hold value
  is the clock delay less the data delay, plus the flop's hold time. Clock
  uncertainty and the port budgets stay out. Of the flops on one edge, the
  largest value counts.
- A late clock-to-output figure is the latest arrival at the port after the
  launching core_clk edge, through the clock tree, at the SDC's load; an early
  one is the earliest. For ``dac_fclk[n]`` it is the insertion of the
  forwarded clock on its port, at its rising and its falling edge, both
  launched on core_clk's falling edge.

This is how the view's writer defines its arcs. On ``adc_i[0]`` at SS on
release 1.0, ``report_checks`` gave a data delay of 26.63 ps, a clock delay of
46.35 ps and a setup time of 32.54 ps, which is 12.82 ps, the view's value.
Its hold and falling-edge values matched the same way to 0.01 ps.

Tolerance
~~~~~~~~~

An arc passes within 3 ps or 3% of the layout's figure, the larger. The check
reads the view's tables at the SDC's slews (0 ps at every port, as the SDC
gives no driver) and loads (20 fF). The setup and hold values then fall on a
table point and matched to 0.01 ps. The clock-to-output values are
interpolated between the load points 5.76 and 23.04 fF. With the derates set
to 1 in a scratch copy of the timing script (release 1.0), every output arc
matched within 0.9 ps at all three corners, so the interpolation costs at most
0.9 ps there. The 3 ps leave room for coarser load steps on other pins and
near-zero constraints, the 3% for long arcs. A 5% derate on a 190 ps arc (FF)
is 9.5 ps and stays outside.

Derates on the delay arcs
~~~~~~~~~~~~~~~~~~~~~~~~~

The view's writer puts the SDC's derates into the setup and hold arcs, and
leaves them out of the clock-to-output arcs. The first run of the check showed
this on release 1.0. The late arcs lay 4.7 to 4.9% under the layout's figures
and the early arcs 5.0 to 5.2% over, which are the factors 1/1.05 and 1/0.95.
With the derates set to 1 in a scratch copy of the timing script the output
arcs matched within 0.9 ps, and the ADC arcs then missed by up to 4.4 ps at
SS.

A delay arc of the view is a cell arc to the top, which derates it like any of
its own cells, 5% late and early. A check arc is not derated by the top. The
view therefore gives what the top needs when it carries the derates in its
check arcs only, and the top applies the block's 5% to its delay arcs
(Integration notes, section Views). The check reads the global late and early
derates from the views' SDC, stops unless each is one factor for cells and
nets, and compares each clock-to-output arc after that factor. The printed
``arc:`` line gives the view's value, the derated value and the layout's
figure. A view written with the derate already in its delay arcs then fails
by 5%.

Bad inputs and outcomes
~~~~~~~~~~~~~~~~~~~~~~~

Each bad input was given to the check of the same run with ``--libs`` or
``--port-timing`` pointing at the edited copy, or ``--dir`` at a folder with
an edited abstract. Each failed the item named, and the check failed.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Outcome
   * - SS view, rising-edge setup of ``adc_i[0]`` for rising data raised
       from 12.82 to 32.82 ps
     - ``lib_SS_adc_setup`` FAIL: 63 of 64, +20.0 ps at ``adc_i[0]``
       rising rise
   * - TT view, ``dac0_i[3]`` made an input
     - ``lib_TT_directions`` FAIL: 182 of 183, first miss ``dac0_i[3]``
   * - FF view, ``scan_en`` renamed ``scan_enable``
     - ``lib_FF_ports`` FAIL: ``scan_en`` missing, one extra;
       ``lib_FF_directions`` FAIL
   * - abstract, ``adc_i[0]`` made an output
     - ``lef_directions`` FAIL: 182 of 183, first miss ``adc_i[0]``
   * - SS figures without the line of that setup value
     - ``lib_SS_adc_setup`` FAIL: 2 unmatched, 3 figures for ``adc_i[0]``
       and an arc only in the view
   * - SS figures with a line cut short
     - the check stops: unparsed line 517; exit 1
   * - TT figures given as SS
     - the check stops: the file holds corner TT; exit 1
   * - SS view without its note on early timing groups
     - the check stops: the view does not say which groups hold early
       times; exit 1
   * - the latency view with its verdict changed to FAIL
     - ``latency_report`` FAIL
   * - timing script given the shift SDC, which defines no forwarded clock
     - the script stops: no clock ``dac_fclk0``; make leaves no figures file
       and fails

Memory clock gates
------------------

Two simulation checks hold the function of the memory clock gates of
release 2.0 (specification, section Memory clock gates). Both are in the
``Makefile``, not in ``tools/checks.mk``. Their outputs go to
``BUILD/checks/gates/`` and ``BUILD/checks/duty/``. The gates' clock and
enable timing is held by the clock check (section Checks and results) and
reported by the macro-path report (section Macro paths).

Gate test
~~~~~~~~~

``make gate-test`` builds ``tests/gates/memory_clock_gate_tb.sv`` with
``rtl/clock_gate.sv``, the three gated RAM wrappers, their macro models and
the behavioural model of the gate cell, and runs it with seed 1. The test
fills every row of each memory, then drives 40,000 cycles of random enables,
addresses and data with ``scan_en`` in bursts. The stimulus comes from a
clocked block, as the core's enable flops would give it. At each falling edge
the test checks the rising edge before it.

- Each macro clock pin pulsed once if the wrapper's masked enable was high
  before that edge, and not at all otherwise. ``scan_en`` at 1 therefore
  allows no pulse.
- Each pulse starts on a core clock rising edge.
- The read data equal a reference memory's, with the old word on a write.
- A capture row read and written at one edge returns the old word, and the
  next read of that row returns the new word.

The test fails on any miss, and also when an edge kind was seen fewer than
50 times, so that a check that did not run cannot pass. It takes about 4 s
to build and under 0.1 s to run. ``make test`` runs it.

.. list-table::
   :header-rows: 1

   * - Item
     - Run gates1 (``make gate-test``, 2026-12-26 02:29)
   * - ``ram_1rw_256x64`` clk
     - 14,527 edges with the enable high, 25,732 without, 4,103 enables
       blocked by ``scan_en``
   * - ``ram_1rw_256x32`` clk
     - 14,573, 25,686 and 4,124
   * - ``ram_1r1w_128x64`` rclk and wclk
     - 21,168, 19,091 and 5,531
   * - read data
     - 120,006 checks against the reference memories
   * - capture rows read and written at one edge
     - 3,214, of which 2,355 were read again
   * - misses
     - 0 pulse, 0 glitch and 0 data misses, GATE TEST PASS

Bad inputs. ``tests/cases/clock_gate_late.sv`` is a copy of the gate whose
enable passes a flop first, so that it takes effect one cycle late.
``make gate-test-late`` runs the test on it. In run gates1 the test reported
33,372 pulse misses and 72,624 data misses and printed GATE TEST FAIL, and the
target passed because it saw them. The target fails if the test does not run
through or reports no pulse miss. In a scratch folder the release 1.2
wrappers of commit cbe8af6, which clock their macros on every edge, gave
89,600 pulse misses and no data miss, so the reference memories agree with
the ungated wrappers.

Duty of the macro clock pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make duty`` runs ``scripts/macro_duty.py``. It builds the top-level
testbench with monitors bound into the top and into the four RAM wrappers
(``tests/gates/macro_duty_binds.sv``) and runs the workload run, the first
run of the testbench's list, at design.json's core_clk period. It does so
twice, on the release 2.0 RTL with the gate cell model and on the release 1.2
RTL, which it extracts from commit cbe8af6 with ``git show`` into
``DUTY_WORK`` (``BUILD/checks/duty/work`` unless you set it). For each of the
17 macro clock pins it counts the cycles with the pin's enable high and the
clock pulses at the pin, and for each capture file the cycles with its gate
enable high. The window opens on the falling edge of cycle 0 after the first
core reset and ends with the run.

The script fails on a build that fails, a warning in the monitor or bind
files, a run that does not end in BENCH PASS or overruns 300 s, a missing,
doubled or unparsed count, a monitor whose cycle count differs from the
window's, enables that differ between the two RTLs, and clock pulses that do
not follow the gates (one per gate-enable cycle at a gated pin, one per cycle
at an ungated pin). It prints the table and writes it with its verdict to
``BUILD/checks/duty/duty.txt``. Both runs take about 53 s. The figures of run
duty1 are in the specification, section Memory clock gates. In that run every
count was present and equal in both RTLs, and every pulse count followed its
gate.

.. list-table::
   :header-rows: 1

   * - Bad input (scratch copies, 2026-12-26)
     - Outcome
   * - the bind file with the antenna tables' bind aimed at a module that
       does not exist (``ram_1rw_256x32_missing``), 02:26
     - The build and the run passed, because the simulator binds nothing
       there and says nothing. The script stopped with "3 missing counts: antenna
       table 0 clk, antenna table 1 clk, antenna table 2 clk" and exit 1.
   * - the bind file with ``chip_enable`` misspelt in two binds, 02:27
     - The simulator made an implicit net that reads 0. The script stopped
       on "2 warnings in the monitor files" (IMPLICIT) with exit 1. Before
       that rule existed it stopped on the pulse check, "trajectory 0 clk got
       61 clock pulses, expected 0".
   * - ``--release-commit 2a9d8fe``, the release 1.1 RTL in place of 1.2,
       02:28
     - Its run ended in BENCH FAIL, as ``ID`` read 0x52544502. The script
       stopped with "the run did not end in BENCH PASS" and exit 1.

Not covered. The duty comes from one workload run, whose trajectories use
two of the eight trajectory macros. The gate test drives its enables from a
clocked block; stimulus written from an initial block at the same edge raced
the macro models in the simulator, on the gated and the ungated wrappers
alike, so the test shows the gates' function, not their timing. The cell
model is the test's own, and neither check reads the kit's cell or a
netlist.

Definitions
-----------

Latencies come from the timer with propagated clocks, OCV derates and the
corner's libraries. A sink's latency is its late arrival on the flop's active
edge, counted from the ideal clock edge. It therefore holds the delay of the
driver that the SDC puts on the clock port, 5 to 7 ps on core_clk. The
clock-tree database is timed with placement parasitics, and the final layout
with the flow's SPEF. In the functional mode the forwarded clock's insertion
is the capture clock delay of its lane's output checks. In the shift mode it
is the path from the divider flop to the port. The two agreed to 0.1 ps on the
clock-tree database. The ADC figures count from the pins, data from the data
pin and clock from the adc_fclk pin, so the port drivers are not in them.

The layout check reads the chains, the bands and the pins from the placed DEF
and does not rely on the flow's messages. A routed DEF no longer holds the
bands, so on one it takes them from the DEF that ``BANDS_DEF`` names. It
finds the synchronizers' first stages both by the wrapper's instance names
(``*sync.stage1*``) and by their connections (data straight from another
domain or from ``rst_n``, output to the data pin of one flop alone). Both ways
found the same 11 flops, on the release 1.0 placement, on the release 1.2 ECO
result in runs lane2 and mark3, and on the release 2.0 placement in run
resp1.

Each part's settings file sets the outline outright (``DIE_AREA`` and
``CORE_AREA``), with release 2.0's outline for ``turaco_rte``, so the layout
check holds the rows to the ``CORE_AREA`` setting and the aspect of the
``DIE_AREA`` setting. The settings ``CORE_UTILIZATION`` and
``CORE_ASPECT_RATIO``, which it held before, are gone.

The layout check reads the part's settings file and, at its include line,
``flow/common.mk``. A later setting overrides an earlier one, as in make. It
takes only the include form that the settings files use
(``include $(dir $(lastword $(MAKEFILE_LIST)))NAME``) and stops on any other.
It takes the top from ``DESIGN_NAME`` and holds every input to it.

The outline aspect of the layout is a goal of sign-off, so the layout check
holds only the setting. Sign-off's clock check judges the arrival spread of
port registers, so no own script measures it.

With a 60 ps clock-path limit in a copy of the SDC, 80 of the 11,380
clock-tree pins of the release 1.0 final layout (run closure1) were over at
SS, the worst at ``macro_clock_13/Y`` with 87.9 ps, and none at FF (51.4 ps).
The committed SDC sets no such limit.

What was not run
----------------

- No own check proves the final netlist. ``make equivalence`` proves the
  placed database of the part equal to its RTL; its figures above are
  release 2.0's. Sign-off proves the final
  netlist equal to the 2.0 synthesis, with 9,628 of 9,628 registers' next
  states and 96 of 96 outputs, and its RTL check compares the final netlist
  with the RTL, with 96 of 96 outputs and 8,747 of 9,628 registers' next
  states proved and no difference in 64 random runs (run resp2; run resp1
  passed the same items).
- The 60 ps clock-path figure above was not measured again on release 2.0.
- No check judges the unused spare cells' logic, and no bench exercises
  them.
- The macro-path report judges no slack. Its figures rest on the macros'
  typical-only views, read at every corner with a 10% derate.
- The layout picture runs by hand and is not in ``make own-checks``. The
  script draws a ring at each gate's DEF place and does not look at the
  picture beneath.
- ``make start-check`` holds the rebuilt release 1.2 final DEF alone to its
  hash. The GDS, netlist and SPEF of that rebuild are not compared, and
  sign-off reads only its DEF.
- The gated macro pins are judged for arrival and slew only. The skew
  between a capture file's ``rclk`` and ``wclk`` is nil by design, since one
  gate drives both on one net, and is not measured apart.
- The scan flush shifts only. It captures nothing, so it does not test the
  functional paths.
- A chain with a falling-edge flop behind a rising-edge one, and a chain that
  crosses a domain, were not built as bad inputs. The broken chain above
  ended on a synchronizer's first stage and failed that rule too.
- ``make release-check`` holds each part's final DEF alone to its release's
  hash. The GDS, netlist and SPEF are not compared.
- ``make fourstate`` takes the scatterer count that it checks from the
  design description, not from ``LEVEL``. A copy of the description of
  ``turaco_rte6`` without its ``N_SCAT`` define made the bench simulate
  ``turaco_rte`` at ``LEVEL=turaco_rte6``, and the check passed ("N_SCAT 4,
  ID 52544503"; 2026-12-26, in a scratch folder). The latency report and
  the scan flush hold the part's name, and the unit picture counts the tap
  engines in the netlist, so they should stop on the same copy. That was not
  tried.
- No own check compares ``turaco_rte6``'s figures with an earlier layout.
  Its macro-path report has no 1.2 column. Its final DEF is held to release
  3.2's by ``release-check``, the hash of run rte6f's final DEF.
- The clock sink table judges no limit and holds no figure of an earlier
  run. Its floor of 1,000 sinks is far below either part's count (12,527
  sinks at ``turaco_rte6``), so a table cut to a few thousand lines would
  pass. It was not run at ``turaco_rte`` in these records, and it was not
  used to look for clock buffers that repair resized or moved, or for hold
  buffers on clock nets.
- The bad inputs of the part mechanism were made at ``turaco_rte6`` only.
  At ``turaco_rte`` the changed checks ran again on the release 2.0 layout
  on 2026-12-26, ending 04:37, and passed. Their clock-check, macro-path and
  final-layout figure files were byte for byte those of runs latency4 and
  views4.
