Sign-off passed
===============

After the power-grid fix (M7 straps under the M9 straps, V6 cuts at a
78 nm pitch) and the two ``[[allow]]`` entries, the flow was rebuilt from an
empty ``build/flow`` on commit ``0738503`` and judged by
``signoff run signoff/emory_ide.toml --record`` with 10 cores. It took
22 minutes and gave SIGNOFF PASS, with 28 checks passed and five not
applicable (frozen, antenna, rebuilt, levels, faults). ``--record`` wrote
``runs/signoff.csv``, which later runs compare against. ``make own-checks``
passed on the same layout.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1267 s
   PASS  ir           2 of 2 items passed, 1297 s
   PASS  mutants      2 of 2 items passed, 1319 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS emory_ide: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - First sign-off (9d5661d)
     - This run (0738503)
   * - Verdict
     - FAIL (structure, drc, record)
     - PASS
   * - DRC markers beyond stock rules
     - 664
     - 0
   * - Setup slack, SS / TT / FF (func)
     - +42.1 / +220.9 / +296.6 ps
     - +52.2 / +233.2 / +305.7 ps
   * - Hold slack, SS / TT / FF (func)
     - +29.1 / +18.9 / +10.0 ps
     - +23.4 / +14.0 / +5.5 ps
   * - Setup slack, SS (shift)
     - +251.0 ps
     - +260.2 ps
   * - Clock latency, skew, slew (core_clk)
     - 211 ps, 17.0 ps, 41.2 ps
     - 211 ps, 18.3 ps, 40.6 ps
   * - Static IR drop
     - 1.70%
     - 1.93% (13.5 mV)
   * - Power (workload, TT)
     - 49.4 mW
     - 49.4 mW
   * - Cells after synthesis, placed
     - 66,121, 74,834
     - 66,121, 74,735
   * - Coverage, lines and branches
     - 97.3%, 96.2%
     - 97.3%, 96.9%
   * - Mutants caught, all and control
     - 86.7%, 80.0%
     - 93.3%, 100%
   * - Routing violations
     - 0
     - 0

The M7 straps take some M7 tracks and moved the placement slightly, which
changed the slacks by a few ps. Hold at FF is the thinnest margin, at
5.5 ps. The IR drop rose because the M6 straps now reach the M9 mesh
through the narrower M7 straps. The ECO stage was not needed and did not
run.

Rebuild from a clean checkout
-----------------------------

``make signoff SIGNOFF_ARGS="-j 10"`` in a fresh clone of commit
``a361f84``, with an empty build folder, ran synthesis, every layout stage,
the sign-off command and the own checks in about 33 minutes. It gave
SIGNOFF PASS with 29 checks passed, including ``record`` (18 of 18 figures
within 2% of ``runs/signoff.csv``; every figure came out equal), and
``own-checks: PASS``.
