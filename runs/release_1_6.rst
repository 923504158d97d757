Release 1.6 run
===============

Release 1.6 is commit ``6c8c0f1``. It was cloned fresh beside the locked
limits, with ``build/`` an empty folder, and built, signed off and handed
off with::

    make signoff SIGNOFF_ARGS="--release -j 10"
    make handoff handoff-check RELEASE=1.1
    make handoff handoff-check
    make handoff handoff-check RELEASE=1.3
    make handoff handoff-check RELEASE=1.5
    make release-handoff-check-lib-bad RELEASE=1.5
    make handoff-check-lef-bad-1.3
    make handoff-digest RELEASE=...   (for each release)

``make signoff`` took 82 min 56 s (2026-12-27, 13:47 to 15:10 UTC) and
ended with exit 0. It rebuilt release 1.1, the ECO of release 1.2, the
1 GHz grade and the low-power grade from their sources and signed each off
with its own checks. A dry run of ``.ci/run`` in another fresh clone of
``6c8c0f1``, in a bare environment with an empty home, shared the machine
for its first 16 minutes and passed in 940 s. The 1.1, 1.2 and 1.3 hand-offs ran
beside the sign-off of the later configurations. The run printed::

    signoff: emory_ide: SIGNOFF PASS emory_ide: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: emory_ide-eco1: SIGNOFF PASS emory_ide-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff: emory_ide_1ghz: SIGNOFF PASS emory_ide_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff: emory_ide_1ghz_lp: SIGNOFF PASS emory_ide_1ghz-lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff: PASS, all four configurations and every own check

All four reports are marked release, and ``record`` and ``goals`` passed in
each. The low-power grade's power is 49.675 mW against the goal of 50.0,
setup +35.6 ps and hold +9.3 ps, as in its record run. Every own check
passed on all four layouts (scan shift, Vt share, utilization, the
four-state reset check of the final netlist, the floorplan and scan check,
the abstract, the equivalence proof, the crossing runs).

Rebuilt files
-------------

``make handoff-digest`` gives SHA-256 prefixes of the layout and of the
hand-off files, with the write time left out of the GDS headers and the
SPEF's ``*DATE`` line. Every one equals run h16's, which wrote the views in
the release 1.5 run's build folder; the layouts' equal those of
``runs/release_1_5.rst``.

.. list-table:: SHA-256 prefixes
   :header-rows: 1

   * - Release
     - ``3_place.def``
     - ``final.def``
     - ``final.v`` and hand-off netlist
     - LEF
     - GDS
     - SPEF
   * - 1.1
     - aa606868
     - 5cd9f3f5
     - 03896443
     - 1d0b5cd3
     - d33fb121
     - 88b63583
   * - 1.2
     -
     - 639fe7dd
     - e1643771
     - 1d0b5cd3
     - 5fc42689
     - 5c2645d3
   * - 1.3
     - 388e3f39
     - 619e1abc
     - 720122e9
     - bcf49313
     - 4bd6b7f5
     - a9673323
   * - 1.5
     - 7850d5c3
     - 5549dacc
     - 4992143c
     - 80435961
     - 21e0fc9f
     - e05b7b38

The two SDCs, the six timing views and the chain view of every release are
byte-identical to run h16's, and so are the context check's tables of every
release (``runs/handoff_context.rst``).

Hand-off checks
---------------

.. list-table::
   :header-rows: 1

   * - Release
     - ``make handoff handoff-check``
     - Result
   * - 1.1
     - 969 s
     - PASS
   * - 1.2
     - 849 s
     - PASS
   * - 1.3
     - 771 s
     - PASS
   * - 1.5
     - 668 s
     - PASS

Excerpts of the 1.2 check::

    sdc_check: func SS setup slack 65.4 ps, sign-off 65.4 ps, difference +0.0 ps, match
    sdc_check: func FF hold slack 9.9 ps, sign-off 9.9 ps, difference +0.0 ps, match
    scan_en: window SS core_clk: may change from 0.221 ns to 8.530 ns after the ideal edge, setup 1.470 ns, hold 0.221 ns
    scan_en: window SS fab_clk: may change from -0.094 ns to 9.235 ns after the ideal edge, setup 0.765 ns, hold -0.094 ns
    chain_check: PASS, 8 chains and 10994 flops as in the view, 8 s
    chain_check_bad: PASS, the copy failed on the two swapped flops alone
    splice_bad: PASS, the splice refused a donor without arcs
    context: PASS, netlist within 2 ps of sign-off
    context: PASS, views within +1/-3 ps of the netlist, 12 port figures outside with their cause shown
    context_bad: midpoint caught, 22 groups off sign-off
    context_bad: moved arc caught on pt_ready setup
    context_bad: PASS, both broken inputs failed
    handoff-check: PASS

and of the 1.5 check::

    scan_en: netlist has 10994 scan flops, 412 clock gates and 78 spare scan flops
    context: func | SS | rx_ in | hold | rx_sop | 32.7 | 32.7 | +0.0 | +0.1 | match
    context: func | SS | rx_ in | setup | rx_valid | 140.9 | 140.9 | +0.0 | +0.2 | match
    context: CAUSE func SS core_rst_n setup: view 923.0 ps, netlist 733.5 ps, +189.5 ps, cause: the SDC's max delay from core_rst_n leaves out the clock latency, which the view's setup table holds; with the early latency to u_core_rst_sync.rst_n_out$_DFF_PN0_/CLK (203.8 ps) counted the netlist gives 937.3 ps, -14.3 ps from the view
    handoff-check: PASS

The twelve port figures with a cause are the reset inputs' setup in each
mode and corner (``runs/handoff_views.rst``). The broken copies of the
earlier checks failed as they should::

    lib_check: FAULT ff ahb_htrans[0]: input arcs to fab_clk missing, found []
    lib_check_bad: PASS, the copy failed with 3 new faults, all on the dropped ports
    lef_check_bad: moved_pin caught
    lef_check_bad: PASS, every broken copy failed
