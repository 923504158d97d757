Release 1.8 run
===============

Release 1.8 is commit ``76f3588``. It was cloned fresh beside the locked
limits, with ``build/`` an empty folder, and built, signed off and handed
off with::

    make signoff SIGNOFF_ARGS="--release -j 12"
    make GRADE=1ghz grade-layout; make GRADE=1ghz_lp grade-layout
    make handoff; make handoff GRADE=1ghz; make handoff GRADE=1ghz_lp
    make handoff-check                  (and with GRADE=1ghz, GRADE=1ghz_lp)
    make handoff-digest                 (and with GRADE=1ghz, GRADE=1ghz_lp)

``make signoff`` ran from 15:41 to 17:05 UTC on 2026-12-28 (84 min) and
ended with exit 0. The two 1 GHz layouts were built by ``grade-layout`` in
the same clone beside the 850 MHz grade's layout and sign-off, from the same
committed files, so that ``make signoff`` found them built. Each grade's
views were written while sign-off ran, and each grade's hand-off check ran
after its sign-off. The run printed::

    signoff: emory_ide: SIGNOFF PASS emory_ide: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff: emory_ide_1ghz: SIGNOFF PASS emory_ide_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff: emory_ide_1ghz_lp: SIGNOFF PASS emory_ide_1ghz-lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff: PASS, all three configurations and every own check

The three sign-offs are runs r18_850, r18_1ghz and r18_lp. All three
reports are marked release, and ``lock``, ``record`` and ``goals`` passed in
each. Every figure equals its record run's (l18_850, l18_1ghz and l18_lp in
``runs/signoff.csv``): setup +40.3, +55.0 and +36.2 ps at SS, hold +5.3, +7.3
and +5.3 ps at FF, power 49.580, 58.903 and 49.661 mW (the last against the
goal of 50.0). ``bench``, ``gatesim``, ``coverage`` and ``mutants``, which
the record runs could not pass with the testbench before its preset race
took the write's later request, passed in each: 16 of 16 bench items, 24 of
24 gate-level items, 98.1% of lines and 97.4% of branches, 29 of 30 mutants
and 20 of 20 in control logic (``lock``: 0 of 18 locked files changed).

Every own check passed on all three layouts: scan shift through all eight
chains (1,558 flops in chains 0 to 5, 1,555 in chain 6, 129 in chain 7),
Vt share (0%, 15.0%, 10.1% SLVT), utilization (61.5%, 61.6%, 58.9% of the
core L), the four-state reset check of the final netlist, the equivalence
of the final netlist with the patched RTL, and for the 1 GHz grades the
floorplan and scan check (33 checks), the abstract check against the 850 MHz
abstract (502 of 502 pins the same) and the crossing runs at exactly 2.5 ns.

Rebuilt files
-------------

Every layout came out byte for byte as in the record runs, which were built
and signed off in the working folder. SHA-256 prefixes:

.. list-table::
   :header-rows: 1

   * - Grade
     - ``3_place.def``
     - ``final.def``
     - ``final.v``
   * - 850 MHz
     - 247934fa
     - 2ba7f6e6
     - c84fef70
   * - 1 GHz
     - 2bd5b91d
     - 36f003cf
     - 8bcb0ef6
   * - 1 GHz low power
     - 8c81da14
     - c0256808
     - 4ac3db3d

Low-power clock report
----------------------

``make GRADE=1ghz_lp clock-reports`` on r18_lp's SPEF and
``scripts/hold_buffers.py`` on its final DEF gave the figures of the record
run::

    clock: all registers         10910   209.2   227.8   245.4    36.2     (SS)
    clock: SRAMs                     5   220.6   229.7   236.9    16.2
    clock: 250 of 368 gates' sinks within 5 ps of the free mean, offsets -15.7 to +19.0 ps
    clock: all registers         10910   120.3   131.5   142.0    21.7     (FF)
    clock: 306 of 368 gates' sinks within 5 ps of the free mean, offsets -8.5 to +11.2 ps
    hold_buffers: trunk rx_data 220, rx_dw_en 4, rx_eop 2, rx_sop 1, scan_in 10

Hand-off
--------

In the same clone (run h18), ``make handoff`` wrote the views of the
850 MHz grade in 7 min, of the 1 GHz grade in 5 min and of the low-power
grade in 5 min, and ``make handoff-check`` passed for each: 850 MHz in 20 min 50 s, 1 GHz in 24 min 36 s and low power in 18 min 48 s, each beside another run. The
checks are the abstract check (with all 502 pins of each 1 GHz grade's
abstract equal to the 850 MHz one's), the timing views against the netlist,
the hand-off constraints against sign-off, the hand-off netlist's
equivalence, the ``scan_en`` windows, the chain trace, the shift views'
splice and both steps of the context check, with each broken input failing
as it must. The context tables are in ``runs/handoff_context_1_8.rst``.
``make handoff-digest`` printed these SHA-256 prefixes of the abstract, the
GDS (dated headers blanked), the hand-off netlist (equal to ``final.v``) and
the SPEF (``*DATE`` left out): 850 MHz 42f3358e, 30c46e5f, c84fef70,
e46613bb; 1 GHz bb0eddf0, 856d9a97, 8bcb0ef6, 53e4f153; low power a4970660,
03416ada, 4ac3db3d, df7c8220. Step 1 of the context check equalled
sign-off in every port group, mode and corner of every grade to 0.0 ps, and
step 2 put every port's view within +0.8 / -1.4 ps (850 MHz), +0.4 / -1.0 ps
(1 GHz) and +0.6 / -1.1 ps (low power) of step 1, the reset inputs aside
(36.4 to 196.6 ps above, the cause that the integration notes give).
``make handoff-check-lef-bad GRADE=1ghz`` and ``make handoff-check-lib-bad
GRADE=1ghz_lp`` were run on the h18 views and failed every broken copy, the
moved pin and the dropped allow entry included.

CI
--

A dry run of ``.ci/run`` in another fresh clone of ``76f3588``, in a bare
environment with an empty home, passed in 1,441 s while the release run's
low-power sign-off and hand-off checks shared the machine. Its sign-off
groups (``lock``, ``design``, ``bench``, ``coverage``, ``mutants``) passed.
