Release 1.7 run
===============

Release 1.7 is commit ``72f1411``. It was cloned fresh beside the locked
limits, with ``build/`` an empty folder, and built, signed off and handed
off with::

    make signoff SIGNOFF_ARGS="--release -j 12"
    make handoff handoff-check
    make handoff handoff-check GRADE=1ghz
    make handoff handoff-check GRADE=1ghz_lp
    make handoff-digest             (and with GRADE=1ghz, GRADE=1ghz_lp)

``make signoff`` took 98 min 48 s (2026-12-28, 03:14 to 04:53 UTC) and
ended with exit 0. The low-power grade's layout was built by ``make
GRADE=1ghz_lp grade-layout`` in the same clone while the 1 GHz grade was
being signed off, from the same committed files, so that ``make signoff``
found it built; the hand-offs of the 850 MHz and 1 GHz grades ran beside the
later sign-offs. The run printed::

    signoff: emory_ide: SIGNOFF PASS emory_ide: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff: emory_ide_1ghz: SIGNOFF PASS emory_ide_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff: emory_ide_1ghz_lp: SIGNOFF PASS emory_ide_1ghz-lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff: PASS, all three configurations and every own check

All three reports are marked release, and ``lock``, ``record`` and
``goals`` passed in each. Every figure equals its record run's: setup
+51.5, +84.1 and +32.9 ps at SS, hold +9.6, +7.7 and +8.1 ps at FF, power
49.454, 59.885 and 49.361 mW (the last against the goal of 50.0). Every own
check passed on all three layouts: scan shift through all eight chains, Vt
share (0%, 22.7%, 9.3% SLVT), utilization, the four-state reset check of the
final netlist, the equivalence of the final netlist with the patched RTL,
and for the 1 GHz grades the floorplan and scan check, the abstract check
against the 850 MHz abstract and the crossing runs at exactly 2.5 ns.

Rebuilt files
-------------

Every layout came out byte for byte as in the record runs r17_850,
r17_1ghz and r17_lp, which were signed off in the working folder
(``runs/runs.csv``). SHA-256 prefixes:

.. list-table::
   :header-rows: 1

   * - Grade
     - ``3_place.def``
     - ``final.def``
     - ``final.v``
   * - 850 MHz
     - d8fedd3f
     - 92103214
     - 29e44bbc
   * - 1 GHz
     - 0f0f2892
     - e86f056a
     - 51fc5cfb
   * - 1 GHz low power
     - 0a5fefb3
     - e01c3c58
     - f4f7f695

The record runs' GDS carried the square as die boundary; the release
commit's stream-out draws the L (``72f1411``), so the GDS and the hand-off
GDS differ from theirs on layer 235 alone, which neither sign-off's decks
nor the record's figures read.

Hand-off
--------

In the same clone, ``make handoff handoff-check`` passed for the 850 MHz
grade (30 min 44 s), for the 1 GHz grade (25 min 13 s) and for the
low-power grade (15 min 32 s, its views written in 4 min 55 s beside its sign-off): the abstract check (with all 502 pins of
each 1 GHz grade's abstract equal to the 850 MHz one's), the timing views
against the netlist, the hand-off constraints against sign-off (every slack
within 0.6 ps for the 850 MHz grade), the hand-off netlist's equivalence,
the ``scan_en`` windows, the chain trace, the shift views' splice and both
steps of the context check, with each broken input failing as it must. The
figures equal those of run h17 in the working folder, whose tables are in
``runs/handoff_context_1_7.rst``. ``make handoff-digest`` gives the same
SHA-256 prefixes for the abstract, the hand-off netlist and the SPEF as h17
(850 MHz 5deff314, 29e44bbc, 155a9629; 1 GHz bff59422, 51fc5cfb, 9c86e222;
low power 7918fadc, f4f7f695, cf0f7d79); the GDS differs by its die boundary alone. ``make handoff-check-lef-bad GRADE=1ghz`` and ``make
handoff-check-lib-bad GRADE=1ghz_lp`` were run on the h17 views and failed
every broken copy, the moved pin and the dropped allow entry included.

Earlier attempts
----------------

A first release run of ``dda0123`` was stopped to draw the L as the GDS's
die boundary (``72f1411``). It and a second run, of ``72f1411``, stood in a
clone outside the project's parent folder, where sign-off found no lock to
compare and reported ``lock`` as not applicable; the second was stopped
after the 850 MHz grade's sign-off had passed that way. The run above is the
third, beside the lock. A dry run of ``.ci/run`` in a fresh clone of ``72f1411``,
in a bare environment with an empty home, passed in 1,174 s.
