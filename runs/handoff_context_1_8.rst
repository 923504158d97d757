Context check tables
====================

Written by ``scripts/context_tables.py`` from the check folders of run h18 (commit 76f3588, the release clone's build of runs r18_850, r18_1ghz and r18_lp).
Step 1 gives the hand-off netlist's worst slack of each port group in
sign-off's context less sign-off's own figure. Step 2 gives how far the
views' port slacks lie above and below step 1's, port by port, as most
above / most below. All figures in ps.

Release 1.8, 850 MHz
--------------------

.. list-table:: Step 1, netlist less sign-off
   :header-rows: 1

   * - Ports, side
     - func SS
     - func TT
     - func FF
     - shift SS
     - shift TT
     - shift FF
   * - ``ae_ out`` hold
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - +0.0
   * - ``ae_ out`` setup
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - +0.0
   * - ``ahb_ in`` hold
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - +0.0
   * - ``ahb_ in`` setup
     - +0.0
     - +0.0
     - -0.0
     - +0.0
     - +0.0
     - +0.0
   * - ``ahb_ out`` hold
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - +0.0
   * - ``ahb_ out`` setup
     - -0.0
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - +0.0
   * - ``core_rst_n in`` setup
     - +0.0
     - -0.0
     - +0.0
     - +0.0
     - -0.0
     - +0.0
   * - ``err_ out`` hold
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - +0.0
   * - ``err_ out`` setup
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - +0.0
   * - ``err_ready`` hold
     - +0.0
     - -0.0
     - +0.0
     - +0.0
     - -0.0
     - +0.0
   * - ``err_ready`` setup
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - +0.0
   * - ``fab_rst_n in`` setup
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - +0.0
   * - ``pt_ out`` hold
     - +0.0
     - -0.0
     - +0.0
     - +0.0
     - -0.0
     - +0.0
   * - ``pt_ out`` setup
     - +0.0
     - +0.0
     - +0.0
     - -0.0
     - +0.0
     - -0.0
   * - ``pt_ready`` hold
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - +0.0
   * - ``pt_ready`` setup
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - +0.0
   * - ``rx_ in`` hold
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - +0.0
   * - ``rx_ in`` setup
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - +0.0
   * - ``rx_ out`` hold
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - +0.0
   * - ``rx_ out`` setup
     - +0.0
     - +0.0
     - -0.0
     - -0.0
     - +0.0
     - +0.0
   * - ``scan_in`` hold
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - +0.0
   * - ``scan_in`` setup
     - +0.0
     - +0.0
     - +0.0
     - -0.0
     - +0.0
     - +0.0
   * - ``scan_out`` hold
     - +0.0
     - +0.0
     - -0.0
     - +0.0
     - +0.0
     - -0.0
   * - ``scan_out`` setup
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - -0.0
     - -0.0

.. list-table:: Step 2, views against step 1
   :header-rows: 1

   * - Ports, side
     - func SS
     - func TT
     - func FF
     - shift SS
     - shift TT
     - shift FF
   * - ``ae_ out`` hold
     - +0.4 / +0.0
     - +0.4 / +0.0
     - +0.4 / +0.1
     - +0.4 / +0.0
     - +0.4 / +0.0
     - +0.4 / +0.1
   * - ``ae_ out`` setup
     - -0.6 / -0.8
     - -0.9 / -1.1
     - -0.6 / -0.9
     - -0.6 / -0.7
     - -0.9 / -1.1
     - -0.6 / -0.9
   * - ``ahb_ in`` hold
     - -0.7 / -0.9
     - -0.8 / -0.9
     - -0.8 / -0.9
     - -0.7 / -0.9
     - -0.8 / -0.9
     - -0.8 / -0.9
   * - ``ahb_ in`` setup
     - +0.7 / +0.5
     - +0.8 / +0.6
     - +0.7 / +0.6
     - +0.7 / +0.5
     - +0.8 / +0.6
     - +0.7 / +0.6
   * - ``ahb_ out`` hold
     - +0.6 / +0.5
     - +0.8 / +0.7
     - +0.8 / +0.7
     - +0.6 / +0.5
     - +0.8 / +0.7
     - +0.8 / +0.7
   * - ``ahb_ out`` setup
     - -0.9 / -1.3
     - -1.1 / -1.3
     - -1.0 / -1.3
     - -0.9 / -1.3
     - -1.1 / -1.3
     - -1.0 / -1.3
   * - ``core_rst_n in`` setup
     - +196.6 / +196.6, 1 with cause
     - +145.4 / +145.4, 1 with cause
     - +117.0 / +117.0, 1 with cause
     - +196.6 / +196.6, 1 with cause
     - +145.4 / +145.4, 1 with cause
     - +117.0 / +117.0, 1 with cause
   * - ``err_ out`` hold
     - +0.4 / +0.3
     - +0.4 / +0.1
     - +0.3 / +0.3
     - +0.4 / +0.3
     - +0.4 / +0.1
     - +0.3 / +0.3
   * - ``err_ out`` setup
     - -0.6 / -0.7
     - -0.8 / -0.9
     - -0.6 / -0.7
     - -0.6 / -0.7
     - -0.8 / -0.9
     - -0.6 / -0.7
   * - ``err_ready`` hold
     - -0.4 / -0.4
     - -0.5 / -0.5
     - -0.5 / -0.5
     - -0.4 / -0.4
     - -0.5 / -0.5
     - -0.5 / -0.5
   * - ``err_ready`` setup
     - +0.3 / +0.3
     - +0.3 / +0.3
     - +0.4 / +0.4
     - +0.3 / +0.3
     - +0.3 / +0.3
     - +0.4 / +0.4
   * - ``fab_rst_n in`` setup
     - +66.5 / +66.5, 1 with cause
     - +49.7 / +49.7, 1 with cause
     - +40.4 / +40.4, 1 with cause
     - +66.5 / +66.5, 1 with cause
     - +49.7 / +49.7, 1 with cause
     - +40.4 / +40.4, 1 with cause
   * - ``pt_ out`` hold
     - +0.5 / +0.4
     - +0.4 / +0.1
     - +0.4 / +0.2
     - +0.5 / +0.4
     - +0.4 / +0.1
     - +0.4 / +0.2
   * - ``pt_ out`` setup
     - -0.7 / -0.9
     - -0.8 / -0.9
     - -0.5 / -0.6
     - -0.7 / -0.9
     - -0.8 / -0.9
     - -0.5 / -0.6
   * - ``pt_ready`` hold
     - -0.5 / -0.5
     - -0.6 / -0.6
     - -0.4 / -0.4
     - -0.5 / -0.5
     - -0.6 / -0.6
     - -0.4 / -0.4
   * - ``pt_ready`` setup
     - +0.5 / +0.5
     - +0.3 / +0.3
     - +0.5 / +0.5
     - +0.5 / +0.5
     - +0.3 / +0.3
     - +0.5 / +0.5
   * - ``rx_ in`` hold
     - -0.2 / -0.5
     - -0.5 / -0.6
     - -0.4 / -0.6
     - -0.2 / -0.5
     - -0.5 / -0.6
     - -0.4 / -0.6
   * - ``rx_ in`` setup
     - +0.4 / +0.2
     - +0.4 / +0.2
     - +0.5 / +0.3
     - +0.4 / +0.2
     - +0.4 / +0.2
     - +0.5 / +0.3
   * - ``rx_ out`` hold
     - +0.3 / +0.3
     - +0.2 / +0.2
     - +0.3 / +0.3
     - +0.3 / +0.3
     - +0.2 / +0.2
     - +0.3 / +0.3
   * - ``rx_ out`` setup
     - -0.7 / -0.7
     - -0.9 / -0.9
     - -0.6 / -0.6
     - -0.7 / -0.7
     - -0.9 / -0.9
     - -0.6 / -0.6
   * - ``scan_in`` hold
     - -0.4 / -0.8
     - -0.4 / -0.9
     - -0.5 / -0.9
     - -0.4 / -0.8
     - -0.4 / -0.9
     - -0.5 / -0.9
   * - ``scan_in`` setup
     - +0.6 / +0.3
     - +0.7 / +0.3
     - +0.7 / +0.4
     - +0.6 / +0.3
     - +0.7 / +0.3
     - +0.7 / +0.4
   * - ``scan_out`` hold
     - +0.7 / +0.1
     - +0.7 / -0.0
     - +0.7 / +0.1
     - +0.7 / +0.1
     - +0.7 / -0.0
     - +0.7 / +0.1
   * - ``scan_out`` setup
     - -0.7 / -1.2
     - -1.1 / -1.4
     - -0.8 / -1.4
     - -0.7 / -1.2
     - -1.1 / -1.4
     - -0.8 / -1.4

Release 1.8, 1 GHz
------------------

.. list-table:: Step 1, netlist less sign-off
   :header-rows: 1

   * - Ports, side
     - func SS
     - func TT
     - func FF
     - shift SS
     - shift TT
     - shift FF
   * - ``ae_ out`` hold
     - -0.0
     - +0.0
     - +0.0
     - -0.0
     - +0.0
     - +0.0
   * - ``ae_ out`` setup
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - +0.0
   * - ``ahb_ in`` hold
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - +0.0
   * - ``ahb_ in`` setup
     - -0.0
     - -0.0
     - +0.0
     - +0.0
     - +0.0
     - +0.0
   * - ``ahb_ out`` hold
     - +0.0
     - +0.0
     - -0.0
     - +0.0
     - +0.0
     - -0.0
   * - ``ahb_ out`` setup
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - +0.0
   * - ``core_rst_n in`` setup
     - +0.0
     - -0.0
     - +0.0
     - +0.0
     - -0.0
     - +0.0
   * - ``err_ out`` hold
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - +0.0
   * - ``err_ out`` setup
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - +0.0
   * - ``err_ready`` hold
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - +0.0
   * - ``err_ready`` setup
     - +0.0
     - +0.0
     - +0.0
     - -0.0
     - +0.0
     - +0.0
   * - ``fab_rst_n in`` setup
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - +0.0
   * - ``pt_ out`` hold
     - +0.0
     - -0.0
     - +0.0
     - +0.0
     - -0.0
     - +0.0
   * - ``pt_ out`` setup
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - +0.0
   * - ``pt_ready`` hold
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - +0.0
   * - ``pt_ready`` setup
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - +0.0
   * - ``rx_ in`` hold
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - +0.0
   * - ``rx_ in`` setup
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - +0.0
   * - ``rx_ out`` hold
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - +0.0
   * - ``rx_ out`` setup
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - +0.0
   * - ``scan_in`` hold
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - +0.0
   * - ``scan_in`` setup
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - -0.0
     - +0.0
   * - ``scan_out`` hold
     - +0.0
     - -0.0
     - +0.0
     - +0.0
     - -0.0
     - +0.0
   * - ``scan_out`` setup
     - +0.0
     - -0.0
     - +0.0
     - +0.0
     - -0.0
     - +0.0

.. list-table:: Step 2, views against step 1
   :header-rows: 1

   * - Ports, side
     - func SS
     - func TT
     - func FF
     - shift SS
     - shift TT
     - shift FF
   * - ``ae_ out`` hold
     - +0.1 / -0.3
     - +0.0 / -0.3
     - -0.0 / -0.2
     - +0.1 / -0.3
     - +0.0 / -0.3
     - -0.0 / -0.2
   * - ``ae_ out`` setup
     - -0.3 / -0.6
     - -0.0 / -0.3
     - -0.0 / -0.3
     - -0.3 / -0.6
     - -0.0 / -0.3
     - -0.0 / -0.3
   * - ``ahb_ in`` hold
     - -0.3 / -0.5
     - -0.3 / -0.4
     - -0.3 / -0.4
     - -0.3 / -0.5
     - -0.3 / -0.4
     - -0.3 / -0.4
   * - ``ahb_ in`` setup
     - +0.4 / -0.4
     - +0.3 / -0.3
     - +0.4 / -0.0
     - +0.4 / -0.4
     - +0.3 / -0.3
     - +0.4 / -0.0
   * - ``ahb_ out`` hold
     - +0.4 / +0.2
     - +0.3 / +0.2
     - +0.4 / +0.2
     - +0.4 / +0.2
     - +0.3 / +0.2
     - +0.4 / +0.2
   * - ``ahb_ out`` setup
     - -0.6 / -1.0
     - -0.5 / -0.7
     - -0.5 / -0.7
     - -0.6 / -1.0
     - -0.5 / -0.7
     - -0.5 / -0.7
   * - ``core_rst_n in`` setup
     - +168.3 / +168.3, 1 with cause
     - +121.7 / +121.7, 1 with cause
     - +96.3 / +96.3, 1 with cause
     - +168.3 / +168.3, 1 with cause
     - +121.7 / +121.7, 1 with cause
     - +96.3 / +96.3, 1 with cause
   * - ``err_ out`` hold
     - +0.1 / -0.0
     - +0.0 / -0.1
     - +0.0 / -0.1
     - +0.1 / -0.0
     - +0.0 / -0.1
     - +0.0 / -0.1
   * - ``err_ out`` setup
     - -0.4 / -0.8
     - -0.1 / -0.4
     - +0.0 / -0.2
     - -0.4 / -0.8
     - -0.1 / -0.4
     - +0.0 / -0.2
   * - ``err_ready`` hold
     - -0.1 / -0.1
     - +0.0 / +0.0
     - +0.0 / +0.0
     - -0.1 / -0.1
     - +0.0 / +0.0
     - +0.0 / +0.0
   * - ``err_ready`` setup
     - +0.1 / +0.1
     - -0.0 / -0.0
     - -0.0 / -0.0
     - +0.1 / +0.1
     - -0.0 / -0.0
     - -0.0 / -0.0
   * - ``fab_rst_n in`` setup
     - +61.2 / +61.2, 1 with cause
     - +45.3 / +45.3, 1 with cause
     - +36.4 / +36.4, 1 with cause
     - +61.2 / +61.2, 1 with cause
     - +45.3 / +45.3, 1 with cause
     - +36.4 / +36.4, 1 with cause
   * - ``pt_ out`` hold
     - +0.1 / -0.1
     - +0.0 / -0.2
     - +0.1 / -0.0
     - +0.1 / -0.1
     - +0.0 / -0.2
     - +0.1 / -0.0
   * - ``pt_ out`` setup
     - -0.3 / -0.6
     - -0.1 / -0.2
     - -0.1 / -0.2
     - -0.3 / -0.6
     - -0.1 / -0.2
     - -0.1 / -0.2
   * - ``pt_ready`` hold
     - -0.0 / -0.0
     - -0.0 / -0.0
     - -0.1 / -0.1
     - -0.0 / -0.0
     - -0.0 / -0.0
     - -0.1 / -0.1
   * - ``pt_ready`` setup
     - -0.0 / -0.0
     - -0.0 / -0.0
     - -0.0 / -0.0
     - -0.0 / -0.0
     - -0.0 / -0.0
     - -0.0 / -0.0
   * - ``rx_ in`` hold
     - -0.0 / -0.2
     - +0.1 / -0.1
     - +0.0 / -0.1
     - -0.0 / -0.2
     - +0.1 / -0.1
     - +0.0 / -0.1
   * - ``rx_ in`` setup
     - +0.2 / -0.1
     - +0.1 / -0.1
     - +0.1 / -0.1
     - +0.2 / -0.1
     - +0.1 / -0.1
     - +0.1 / -0.1
   * - ``rx_ out`` hold
     - +0.1 / +0.1
     - -0.0 / -0.0
     - +0.0 / +0.0
     - +0.1 / +0.1
     - -0.0 / -0.0
     - +0.0 / +0.0
   * - ``rx_ out`` setup
     - -0.4 / -0.4
     - -0.1 / -0.1
     - -0.1 / -0.1
     - -0.4 / -0.4
     - -0.1 / -0.1
     - -0.1 / -0.1
   * - ``scan_in`` hold
     - -0.0 / -0.4
     - +0.1 / -0.4
     - +0.0 / -0.4
     - -0.0 / -0.4
     - +0.1 / -0.4
     - +0.0 / -0.4
   * - ``scan_in`` setup
     - +0.2 / +0.0
     - +0.2 / -0.1
     - +0.3 / -0.0
     - +0.2 / +0.0
     - +0.2 / -0.1
     - +0.3 / -0.0
   * - ``scan_out`` hold
     - +0.4 / -0.2
     - +0.1 / -0.2
     - +0.1 / -0.1
     - +0.4 / -0.2
     - +0.1 / -0.2
     - +0.1 / -0.1
   * - ``scan_out`` setup
     - -0.5 / -0.8
     - -0.1 / -0.9
     - -0.2 / -0.7
     - -0.5 / -0.8
     - -0.1 / -0.9
     - -0.2 / -0.7

Release 1.8, 1 GHz low power
----------------------------

.. list-table:: Step 1, netlist less sign-off
   :header-rows: 1

   * - Ports, side
     - func SS
     - func TT
     - func FF
     - shift SS
     - shift TT
     - shift FF
   * - ``ae_ out`` hold
     - +0.0
     - -0.0
     - +0.0
     - +0.0
     - -0.0
     - +0.0
   * - ``ae_ out`` setup
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - +0.0
   * - ``ahb_ in`` hold
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - +0.0
   * - ``ahb_ in`` setup
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - +0.0
   * - ``ahb_ out`` hold
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - +0.0
   * - ``ahb_ out`` setup
     - -0.0
     - +0.0
     - -0.0
     - +0.0
     - +0.0
     - +0.0
   * - ``core_rst_n in`` setup
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - +0.0
   * - ``err_ out`` hold
     - -0.0
     - +0.0
     - +0.0
     - -0.0
     - +0.0
     - +0.0
   * - ``err_ out`` setup
     - +0.0
     - +0.0
     - +0.0
     - -0.0
     - +0.0
     - +0.0
   * - ``err_ready`` hold
     - -0.0
     - +0.0
     - +0.0
     - -0.0
     - +0.0
     - +0.0
   * - ``err_ready`` setup
     - +0.0
     - +0.0
     - +0.0
     - -0.0
     - +0.0
     - +0.0
   * - ``fab_rst_n in`` setup
     - -0.0
     - +0.0
     - +0.0
     - -0.0
     - +0.0
     - +0.0
   * - ``pt_ out`` hold
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - +0.0
   * - ``pt_ out`` setup
     - -0.0
     - +0.0
     - -0.0
     - +0.0
     - +0.0
     - +0.0
   * - ``pt_ready`` hold
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - +0.0
   * - ``pt_ready`` setup
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - +0.0
   * - ``rx_ in`` hold
     - +0.0
     - -0.0
     - -0.0
     - +0.0
     - -0.0
     - -0.0
   * - ``rx_ in`` setup
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - +0.0
   * - ``rx_ out`` hold
     - +0.0
     - +0.0
     - -0.0
     - +0.0
     - +0.0
     - -0.0
   * - ``rx_ out`` setup
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - +0.0
   * - ``scan_in`` hold
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - -0.0
   * - ``scan_in`` setup
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - +0.0
   * - ``scan_out`` hold
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - +0.0
   * - ``scan_out`` setup
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - +0.0

.. list-table:: Step 2, views against step 1
   :header-rows: 1

   * - Ports, side
     - func SS
     - func TT
     - func FF
     - shift SS
     - shift TT
     - shift FF
   * - ``ae_ out`` hold
     - +0.3 / +0.2
     - +0.2 / +0.1
     - +0.2 / +0.1
     - +0.3 / +0.2
     - +0.2 / +0.1
     - +0.2 / +0.1
   * - ``ae_ out`` setup
     - -0.6 / -1.0
     - -0.3 / -0.6
     - -0.4 / -0.6
     - -0.6 / -1.0
     - -0.3 / -0.6
     - -0.4 / -0.6
   * - ``ahb_ in`` hold
     - -0.4 / -0.5
     - -0.5 / -0.6
     - -0.5 / -0.6
     - -0.4 / -0.5
     - -0.5 / -0.6
     - -0.5 / -0.6
   * - ``ahb_ in`` setup
     - +0.5 / +0.1
     - +0.5 / +0.2
     - +0.5 / +0.3
     - +0.5 / +0.1
     - +0.5 / +0.2
     - +0.5 / +0.3
   * - ``ahb_ out`` hold
     - +0.4 / +0.3
     - +0.6 / +0.4
     - +0.5 / +0.4
     - +0.4 / +0.3
     - +0.6 / +0.4
     - +0.5 / +0.4
   * - ``ahb_ out`` setup
     - -0.6 / -1.0
     - -0.8 / -1.0
     - -0.6 / -0.9
     - -0.6 / -1.0
     - -0.8 / -1.0
     - -0.6 / -0.9
   * - ``core_rst_n in`` setup
     - +196.6 / +196.6, 1 with cause
     - +143.1 / +143.1, 1 with cause
     - +112.4 / +112.4, 1 with cause
     - +196.6 / +196.6, 1 with cause
     - +143.1 / +143.1, 1 with cause
     - +112.4 / +112.4, 1 with cause
   * - ``err_ out`` hold
     - +0.3 / +0.2
     - +0.1 / -0.1
     - +0.2 / +0.1
     - +0.3 / +0.2
     - +0.1 / -0.1
     - +0.2 / +0.1
   * - ``err_ out`` setup
     - -0.6 / -0.7
     - -0.4 / -0.4
     - -0.3 / -0.4
     - -0.6 / -0.7
     - -0.4 / -0.4
     - -0.3 / -0.4
   * - ``err_ready`` hold
     - -0.3 / -0.3
     - -0.2 / -0.2
     - -0.2 / -0.2
     - -0.3 / -0.3
     - -0.2 / -0.2
     - -0.2 / -0.2
   * - ``err_ready`` setup
     - +0.2 / +0.2
     - +0.1 / +0.1
     - +0.1 / +0.1
     - +0.2 / +0.2
     - +0.1 / +0.1
     - +0.1 / +0.1
   * - ``fab_rst_n in`` setup
     - +62.2 / +62.2, 1 with cause
     - +46.2 / +46.2, 1 with cause
     - +37.2 / +37.2, 1 with cause
     - +62.2 / +62.2, 1 with cause
     - +46.2 / +46.2, 1 with cause
     - +37.2 / +37.2, 1 with cause
   * - ``pt_ out`` hold
     - +0.3 / -0.1
     - +0.2 / -0.1
     - +0.2 / +0.1
     - +0.3 / -0.1
     - +0.2 / -0.1
     - +0.2 / +0.1
   * - ``pt_ out`` setup
     - -0.6 / -1.1
     - -0.3 / -0.6
     - -0.3 / -0.4
     - -0.6 / -1.1
     - -0.3 / -0.6
     - -0.3 / -0.4
   * - ``pt_ready`` hold
     - -0.3 / -0.3
     - -0.1 / -0.1
     - -0.2 / -0.2
     - -0.3 / -0.3
     - -0.1 / -0.1
     - -0.2 / -0.2
   * - ``pt_ready`` setup
     - +0.2 / +0.2
     - +0.2 / +0.2
     - +0.1 / +0.1
     - +0.2 / +0.2
     - +0.2 / +0.2
     - +0.1 / +0.1
   * - ``rx_ in`` hold
     - -0.1 / -0.4
     - -0.0 / -0.3
     - -0.1 / -0.3
     - -0.1 / -0.4
     - -0.0 / -0.3
     - -0.1 / -0.3
   * - ``rx_ in`` setup
     - +0.3 / +0.0
     - +0.2 / -0.1
     - +0.2 / +0.0
     - +0.3 / +0.0
     - +0.2 / -0.1
     - +0.2 / +0.0
   * - ``rx_ out`` hold
     - +0.2 / +0.2
     - -0.0 / -0.0
     - +0.2 / +0.2
     - +0.2 / +0.2
     - -0.0 / -0.0
     - +0.2 / +0.2
   * - ``rx_ out`` setup
     - -0.6 / -0.6
     - -0.4 / -0.4
     - -0.3 / -0.3
     - -0.6 / -0.6
     - -0.4 / -0.4
     - -0.3 / -0.3
   * - ``scan_in`` hold
     - -0.3 / -0.5
     - -0.1 / -0.6
     - -0.1 / -0.6
     - -0.3 / -0.5
     - -0.1 / -0.6
     - -0.1 / -0.6
   * - ``scan_in`` setup
     - +0.3 / +0.1
     - +0.4 / +0.1
     - +0.5 / +0.1
     - +0.3 / +0.1
     - +0.4 / +0.1
     - +0.5 / +0.1
   * - ``scan_out`` hold
     - +0.3 / +0.0
     - +0.3 / +0.0
     - +0.3 / +0.1
     - +0.3 / +0.0
     - +0.3 / +0.0
     - +0.3 / +0.1
   * - ``scan_out`` setup
     - -0.7 / -1.0
     - -0.3 / -1.0
     - -0.3 / -0.8
     - -0.7 / -1.0
     - -0.3 / -1.0
     - -0.3 / -0.8
