Building and testing
====================

Repository
----------

.. list-table::
   :header-rows: 1

   * - folder
     - content
   * - ``rtl/``
     - the SystemVerilog RTL, one module per file
   * - ``tb/``
     - the top-level testbench and the simulation models of the SRAMs and
       the clock gate cell
   * - ``model/``
     - the bit-exact reference model
   * - ``tests/``
     - the case generator, the generated cases, unit benches and the
       four-state reset check
   * - ``eco/``
     - tools for a metal-only change: the route comparison of two DEFs
       and the slack report of touched endpoints; ``eco/release_1.2``
       keeps release 1.2's metal-only change as it ran at commit 06ee8c6,
       outside the build and CI
   * - ``constraints/``
     - the SDC of each mode, ``func`` and ``shift``
   * - ``flow/``
     - the layout stages in OpenROAD Tcl and their settings
   * - ``scripts/``
     - the project's own checks (stage balance, fanout, floorplan and
       more), the power breakdown and the comparison of pins and views
   * - ``tools/``
     - everything that names the synthesis, layout, simulation and
       equivalence tools, with their versions (see ``tools/README.rst``)
   * - ``signoff/``
     - the sign-off configuration, the specification's limits and the
       pending list
   * - ``doc/``
     - the specification, interface, microarchitecture, floorplan and
       clocking, integration, verification and design review notes
   * - ``runs/``
     - the run table and a record of each run that decided something

Commands
--------

The project needs the machine's tools (the ASAP7 kit of OpenROAD flow
scripts, the tools named in ``tools/README.rst``, Verilator, OpenROAD)
and the installed ``signoff`` command, which is the project's sign-off.
``build/`` is the output folder and may be a link to a cache.

.. list-table::
   :header-rows: 1

   * - command
     - does
   * - ``make ci``
     - the test command: model self-test, case, design-file and pin-table
       checks, sign-off of lock, design, bench, coverage and mutants for
       the 1,350 MHz grade and the wide-memory derivative and of lock,
       design and bench for the compact derivative and the 1,500 MHz
       grade, the four-state bench runs, the LL store unit bench and gate
       check of the wide-memory derivative and the LLR beat spacing, then
       the four flows to GDS side by side, and for each the sign-off
       layout and slack checks, the own routed checks and the equivalence
       chain, with the early sign-off run; the routed sign-off steps run
       one at a time (``CI_HEAVY``), since each takes up to 22.5 GB; each
       step has its log and time under ``build/ci``, and the last lines
       give each DEF's checksum, ``N passed, N failed, T s`` and the
       free disk; ``.ci/run`` calls it after ``scripts/ci_room.sh build``,
       which prints the cores, memory and free disk and fails with less
       than 20 GB free under ``build/`` (``CI_DISK_GB``) or 30 GB of
       memory (``CI_MEMORY_GB``), since CI writes about 14 GB there and a
       routed sign-off step takes up to 22.5 GB
   * - ``GRADE=1500``
     - on any target below, the 1,500 MHz grade in ``build/grade_1500``
       and its configuration ``signoff/odawara_pdcch_1500.toml``; the
       default is the 1,350 MHz grade in ``build/``
   * - ``FOOTPRINT=compact``
     - on any target below, the compact derivative in ``build/compact``
       and its configuration ``signoff/odawara_pdcch_compact.toml``
   * - ``MEMORY=wide``
     - on any target below, the wide-memory derivative in ``build/wide``,
       its design file ``design_wide.json`` and its configuration
       ``signoff/odawara_pdcch_wide.toml``
   * - ``make synth``, ``make place``, ``make layout``
     - the flow stages up to placement, and on to the threshold swap,
       the final database, GDS and timing views; each stage runs again
       only when the content of an input changes
   * - ``make signoff``
     - the whole flow, the whole sign-off command and every own check on
       the routed design; it repeats the command's verdict line, and
       only SIGNOFF PASS is signed off
   * - ``make early``
     - the sign-off command's early checks on the placed design
   * - ``make checks-routed``
     - the own checks on the routed design: stage balance, fanout, the
       equivalence chain, floorplan and pin order, spare cells,
       four-state reset, clock-gating rule at every gate (272, or 273 in the wide-memory derivative), scan shift,
       clock tree, the scan-enable tree's arrival and slew, SLVT share,
       the bad inputs that the pin-order, macro and spare checks must
       refuse, and with ``MEMORY=wide`` the LL store unit bench
   * - ``make ll-store-unit``
     - the wide-memory derivative's LL store alone, with its four planted
       faults, each of which must fail it
   * - ``make beat-spacing``
     - the LLR port's beats per CCE, cycles per CCE and longest gap under
       back-to-back CCEs, on the 1,350 MHz grade's RTL and on the
       wide-memory derivative's, held to their limits, with two planted
       faults that must fail it
   * - ``python3 scripts/beat_bound.py``
     - the longest CCE of LLR beats for each pattern of LL writes in the
       grades (microarchitecture notes, LLR beat spacing), not run in CI
   * - ``make bench-four-state``
     - the nine bench runs in four states from unknown state, with no
       two-state start
   * - ``make equiv-synth``, ``make equiv``
     - the two links of the equivalence chain, RTL to synthesized and
       synthesized to final netlist
   * - ``make path-survey CHECK_LAYOUT=DB``
     - the worst path of every stage and path class of a database, with
       thresholds, drives and clock arrivals
   * - ``make path-skew``, ``make route-demand``, ``make
       picture-congestion``, ``make area-breakdown``, ``make area-stages``
     - clock arrivals on every stage's worst setup and hold path; routing
       demand per region and the router's use per gcell; the congestion
       heat map at global routing; cell area by class, unit and stage
   * - ``make hold-trace``, ``make scan-enable-leaves``
     - the hold buffers of the routed layout by group of ends (SRAM
       inputs, LL holding register, scan, other) with their area and hold
       slack at FF; every leaf of the scan-enable tree with its loads,
       wire and slew at SS
   * - ``make scan-shift``, ``make scan-shift-selftests``
     - the final netlist's chains loaded, read flop by flop and unloaded
       against the chain view; the same on a view with two flops
       exchanged, one with a flop left out, a netlist that skips a flop
       and a layout with an open SI pin, each of which must fail
   * - ``python3 scripts/required_results.py NAME=BUILD ...``
     - the two required results (stage balance, register fanout with
       copies and both equivalence verdicts) from each build folder's
       routed checks
   * - ``make swap-margin MARGIN_RUN=DIR``
     - the flow's timing of the final layout against a sign-off run's,
       end by end, from which the threshold swap's margins are derived
   * - ``make power-breakdown``
     - sign-off's power run split by unit, cell class and threshold
       voltage, with the leakage at SS (``POWER_RUN`` names the run)
   * - ``make handoff``
     - every view for chip integration in ``build/handoff``: GDS, LEF,
       Liberty at SS and FF, netlist, SPEF, plain SDC for each mode, the
       stage-balance and fanout reports, the comparison of the
       abstract's pins with the footprint's table, and the scan chain
       view (``scan_chains.txt``); ``make views-compare
       VIEWS_BEFORE=DIR`` compares the timing views with an earlier
       release's hand-off folder
   * - ``make route-diff``, ``make touched-paths``
     - for a metal-only change: the nets whose wiring differs between
       two DEFs, and the slack of listed endpoints at both corners
   * - ``make pin-access``
     - the abstract in a small top, routed to a port on every signal pin
       at an origin on the block grid, and refused off the M4 tracks
