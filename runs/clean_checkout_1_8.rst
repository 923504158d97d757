Release 1.8 from a clean checkout
=================================

Plain ``make signoff``, with no arguments, in a fresh clone with an empty
build folder, as a user of the tree runs it. Runs c49, c50 and lp30 in
``runs.csv``.

Before the mend (run c49, commit ``f8dd953``)
----------------------------------------------

``make signoff`` ran 57 min 34 s and exited 2::

    signoff: emory_ide: SIGNOFF PASS emory_ide: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff: emory_ide_1ghz: SIGNOFF PASS emory_ide_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff: emory_ide_1ghz_lp: SIGNOFF FAIL emory_ide_1ghz-lp (not signed off): 18 passed; failed: power, ir, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, goals, record; ...
    signoff: FAIL

- The low-power grade's extraction wrote a SPEF that the sign-off timer
  could not read: ``[ERROR STA-1670] .../parasitics/SS.spef line 58936,
  syntax error`` (and ``TT.spef`` at the same line), so parasitics, slack,
  clocks, electrical, sdc, constrained, exceptions, corners, power and ir
  failed, goals had no ``power_mw`` and record failed. Line 58936 is the
  name map entry ``clkdelay_u_sched_g_lane\_0\__u_lane_u_state_gate_u_icg_net7073``.
- Its layout was not release 1.8's: ``final.def`` 9bf738de against
  c0256808. Its tree stage had run with ``-max_skew 30 -max_slew 60``, the
  bounds that the make run without a grade exports, in place of the grade's
  own 15 ps; the tree had 230 buffers in place of 412, and the balancing
  then put a delay buffer in front of the lane's RTL clock gate
  ``u_sched.g_lane\[0\].u_lane.u_state_gate.u_icg``, named with the
  backslashes of the escaped name left in.
- ``grade-abstract`` failed in both 1 GHz grades: the 850 MHz abstract
  ``build/handoff/emory_ide.lef``, which the check holds the pins to, had
  not been written.
- The 850 MHz and 1 GHz layouts were release 1.8's byte for byte.

The release run of 1.8 (``runs/release_1_8.rst``) had built the two 1 GHz
layouts with ``make GRADE=... grade-layout`` and the views while sign-off
ran, so it met none of the three.

The delay buffer's name alone (run lp30)
----------------------------------------

At ``6d70379``, the low-power grade built with the old bound on the command
line (``make GRADE=1ghz_lp finish CTS_MAX_SKEW_PS=30``) names the same
buffer's net ``clkdelay_u_sched_g_lane_0__u_lane_u_state_gate_u_icg_net7073``.
``signoff run signoff/emory_ide_1ghz_lp.toml --only parasitics,slack -j 4``
on that layout passed both (48 of 48 slack items; setup +35.2 ps, hold
+7.3 ps). That layout is a trial, not a grade.

After the mend (run c50, commit ``6d70379``)
---------------------------------------------

``make signoff`` ran 56 min 23 s and exited 0::

    signoff: emory_ide: SIGNOFF PASS emory_ide: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff: emory_ide_1ghz: SIGNOFF PASS emory_ide_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff: emory_ide_1ghz_lp: SIGNOFF PASS emory_ide_1ghz-lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff: PASS, all three configurations and every own check

Every layout file equals release 1.8's (SHA-256 prefixes):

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

The figures are release 1.8's: setup +40.3, +55.0 and +36.2 ps, hold
+5.3, +7.3 and +5.3 ps, power 49.580, 58.903 and 49.661 mW (goal 50.0);
lock, goals and record passed in each report. The 1 GHz grades' abstract
checks found 502 of 502 pins as the 850 MHz abstract's. The run was not
made with ``--release``, so its reports are not release reports.

CI
--

A dry run of ``.ci/run`` in a fresh clone of ``a50e5eb``, in a bare
environment with an empty home, passed in 683 s, the build test
``tests/unit/run_tree_bounds.sh`` among the unit tests.
