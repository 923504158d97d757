Context check tables
====================

Written by ``scripts/context_tables.py`` from the check folders of run h16 (commit 6c8c0f1's scripts, the release 1.5 run's build folder).
Step 1 gives the hand-off netlist's worst slack of each port group in
sign-off's context less sign-off's own figure. Step 2 gives how far the
views' port slacks lie above and below step 1's, port by port, as most
above / most below. All figures in ps.

Release 1.1
-----------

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
     - -0.0
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - +0.0
   * - ``ahb_ in`` hold
     - +0.0
     - -0.0
     - -0.0
     - +0.0
     - -0.0
     - -0.0
   * - ``ahb_ in`` setup
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - +0.0
   * - ``ahb_ out`` hold
     - -0.0
     - +0.0
     - +0.0
     - -0.0
     - +0.0
     - +0.0
   * - ``ahb_ out`` setup
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - -0.0
   * - ``core_rst_n in`` setup
     - +0.0
     - -0.0
     - +0.0
     - +0.0
     - -0.0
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
     - -0.0
     - +0.0
     - -0.0
     - -0.0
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
     - +0.0
     - +0.0
     - +0.0
     - +0.0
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
     - -0.0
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
     - +0.0
   * - ``scan_in`` setup
     - -0.0
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - -0.0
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
     - -0.0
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
     - +0.1 / -0.2
     - +0.1 / -0.1
     - +0.1 / +0.0
     - +0.1 / -0.2
     - +0.1 / -0.1
     - +0.1 / +0.0
   * - ``ae_ out`` setup
     - -0.2 / -0.5
     - -0.3 / -0.4
     - -0.1 / -0.2
     - -0.2 / -0.5
     - -0.3 / -0.4
     - -0.1 / -0.2
   * - ``ahb_ in`` hold
     - -0.7 / -0.9
     - -0.9 / -1.0
     - -0.9 / -0.9
     - -0.7 / -0.9
     - -0.9 / -1.0
     - -0.9 / -0.9
   * - ``ahb_ in`` setup
     - +0.7 / +0.4
     - +0.9 / +0.6
     - +0.8 / +0.6
     - +0.7 / +0.4
     - +0.9 / +0.6
     - +0.8 / +0.6
   * - ``ahb_ out`` hold
     - +0.7 / +0.5
     - +0.8 / +0.7
     - +0.8 / +0.7
     - +0.7 / +0.5
     - +0.8 / +0.7
     - +0.8 / +0.7
   * - ``ahb_ out`` setup
     - -1.0 / -1.3
     - -1.2 / -1.4
     - -1.1 / -1.2
     - -0.9 / -1.3
     - -1.2 / -1.4
     - -1.1 / -1.2
   * - ``core_rst_n in`` setup
     - +179.3 / +179.3, 1 with cause
     - +133.0 / +133.0, 1 with cause
     - +107.3 / +107.3, 1 with cause
     - +179.3 / +179.3, 1 with cause
     - +133.0 / +133.0, 1 with cause
     - +107.3 / +107.3, 1 with cause
   * - ``err_ out`` hold
     - +0.0 / -0.1
     - +0.1 / -0.2
     - +0.1 / +0.0
     - +0.0 / -0.1
     - +0.1 / -0.2
     - +0.1 / +0.0
   * - ``err_ out`` setup
     - -0.2 / -0.4
     - -0.1 / -0.2
     - -0.1 / -0.1
     - -0.2 / -0.4
     - -0.1 / -0.2
     - -0.1 / -0.1
   * - ``err_ready`` hold
     - +0.1 / +0.1
     - +0.0 / +0.0
     - -0.0 / -0.0
     - +0.1 / +0.1
     - +0.0 / +0.0
     - -0.0 / -0.0
   * - ``err_ready`` setup
     - -0.1 / -0.1
     - +0.0 / +0.0
     - +0.0 / +0.0
     - -0.1 / -0.1
     - +0.0 / +0.0
     - +0.0 / +0.0
   * - ``fab_rst_n in`` setup
     - +72.0 / +72.0, 1 with cause
     - +53.2 / +53.2, 1 with cause
     - +42.5 / +42.5, 1 with cause
     - +72.0 / +72.0, 1 with cause
     - +53.2 / +53.2, 1 with cause
     - +42.5 / +42.5, 1 with cause
   * - ``pt_ out`` hold
     - +0.1 / -0.0
     - +0.1 / -0.2
     - +0.1 / +0.0
     - +0.1 / -0.0
     - +0.1 / -0.2
     - +0.1 / +0.0
   * - ``pt_ out`` setup
     - -0.2 / -0.4
     - -0.1 / -0.4
     - -0.1 / -0.2
     - -0.2 / -0.4
     - -0.1 / -0.4
     - -0.1 / -0.2
   * - ``pt_ready`` hold
     - -0.0 / -0.0
     - -0.1 / -0.1
     - -0.1 / -0.1
     - -0.0 / -0.0
     - -0.1 / -0.1
     - -0.1 / -0.1
   * - ``pt_ready`` setup
     - +0.1 / +0.1
     - +0.0 / +0.0
     - -0.0 / -0.0
     - +0.1 / +0.1
     - +0.0 / +0.0
     - -0.0 / -0.0
   * - ``rx_ in`` hold
     - +0.2 / -0.1
     - +0.0 / -0.1
     - +0.0 / -0.1
     - +0.2 / -0.1
     - +0.0 / -0.1
     - +0.0 / -0.1
   * - ``rx_ in`` setup
     - +0.1 / -0.1
     - +0.1 / -0.0
     - +0.1 / -0.0
     - +0.1 / -0.1
     - +0.1 / -0.0
     - +0.1 / -0.0
   * - ``rx_ out`` hold
     - -0.1 / -0.1
     - -0.0 / -0.0
     - +0.0 / +0.0
     - -0.1 / -0.1
     - -0.0 / -0.0
     - +0.0 / +0.0
   * - ``rx_ out`` setup
     - -0.3 / -0.3
     - -0.3 / -0.3
     - -0.1 / -0.1
     - -0.3 / -0.3
     - -0.3 / -0.3
     - -0.1 / -0.1
   * - ``scan_in`` hold
     - +0.1 / -0.8
     - +0.0 / -0.9
     - +0.0 / -0.9
     - +0.1 / -0.8
     - +0.0 / -0.9
     - +0.0 / -0.9
   * - ``scan_in`` setup
     - +0.6 / -0.1
     - +0.7 / -0.1
     - +0.7 / -0.0
     - +0.6 / -0.1
     - +0.7 / -0.1
     - +0.7 / -0.0
   * - ``scan_out`` hold
     - +0.5 / -0.3
     - +0.9 / -0.2
     - +0.7 / -0.2
     - +0.5 / -0.3
     - +0.9 / -0.2
     - +0.7 / -0.2
   * - ``scan_out`` setup
     - -0.5 / -1.0
     - -0.5 / -1.4
     - -0.2 / -1.4
     - -0.5 / -1.0
     - -0.5 / -1.4
     - -0.2 / -1.4

Release 1.2
-----------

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
     - -0.0
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - +0.0
   * - ``ahb_ in`` hold
     - +0.0
     - +0.0
     - -0.0
     - +0.0
     - +0.0
     - -0.0
   * - ``ahb_ in`` setup
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - -0.0
   * - ``ahb_ out`` hold
     - +0.0
     - -0.0
     - -0.0
     - +0.0
     - -0.0
     - -0.0
   * - ``ahb_ out`` setup
     - +0.0
     - -0.0
     - +0.0
     - -0.0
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
     - -0.0
     - +0.0
     - +0.0
     - -0.0
     - +0.0
     - +0.0
   * - ``err_ out`` setup
     - +0.0
     - -0.0
     - +0.0
     - -0.0
     - -0.0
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
     - -0.0
     - -0.0
     - +0.0
     - -0.0
     - -0.0
   * - ``pt_ out`` hold
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - +0.0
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
     - -0.0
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
     - +0.0
   * - ``scan_in`` setup
     - -0.0
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - -0.0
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
     - -0.0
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
     - +0.1 / -0.2
     - +0.1 / -0.1
     - +0.1 / +0.0
     - +0.1 / -0.2
     - +0.1 / -0.1
     - +0.1 / +0.0
   * - ``ae_ out`` setup
     - -0.2 / -0.5
     - -0.3 / -0.4
     - -0.1 / -0.2
     - -0.2 / -0.5
     - -0.3 / -0.4
     - -0.1 / -0.2
   * - ``ahb_ in`` hold
     - -0.7 / -0.9
     - -0.9 / -1.0
     - -0.9 / -0.9
     - -0.7 / -0.9
     - -0.9 / -1.0
     - -0.9 / -0.9
   * - ``ahb_ in`` setup
     - +0.7 / +0.4
     - +0.9 / +0.6
     - +0.8 / +0.6
     - +0.7 / +0.4
     - +0.9 / +0.6
     - +0.8 / +0.6
   * - ``ahb_ out`` hold
     - +0.7 / +0.5
     - +0.8 / +0.7
     - +0.8 / +0.7
     - +0.7 / +0.5
     - +0.8 / +0.7
     - +0.8 / +0.7
   * - ``ahb_ out`` setup
     - -1.0 / -1.3
     - -1.2 / -1.4
     - -1.1 / -1.2
     - -0.9 / -1.3
     - -1.2 / -1.4
     - -1.1 / -1.2
   * - ``core_rst_n in`` setup
     - +179.3 / +179.3, 1 with cause
     - +133.0 / +133.0, 1 with cause
     - +107.3 / +107.3, 1 with cause
     - +179.3 / +179.3, 1 with cause
     - +133.0 / +133.0, 1 with cause
     - +107.3 / +107.3, 1 with cause
   * - ``err_ out`` hold
     - +0.0 / -0.1
     - +0.1 / -0.2
     - +0.1 / +0.0
     - +0.0 / -0.1
     - +0.1 / -0.2
     - +0.1 / +0.0
   * - ``err_ out`` setup
     - -0.2 / -0.4
     - -0.1 / -0.2
     - -0.1 / -0.1
     - -0.2 / -0.4
     - -0.1 / -0.2
     - -0.1 / -0.1
   * - ``err_ready`` hold
     - +0.1 / +0.1
     - +0.0 / +0.0
     - -0.0 / -0.0
     - +0.1 / +0.1
     - +0.0 / +0.0
     - -0.0 / -0.0
   * - ``err_ready`` setup
     - -0.1 / -0.1
     - +0.0 / +0.0
     - +0.0 / +0.0
     - -0.1 / -0.1
     - +0.0 / +0.0
     - +0.0 / +0.0
   * - ``fab_rst_n in`` setup
     - +72.0 / +72.0, 1 with cause
     - +53.2 / +53.2, 1 with cause
     - +42.5 / +42.5, 1 with cause
     - +72.0 / +72.0, 1 with cause
     - +53.2 / +53.2, 1 with cause
     - +42.5 / +42.5, 1 with cause
   * - ``pt_ out`` hold
     - +0.1 / -0.0
     - +0.1 / -0.2
     - +0.1 / +0.0
     - +0.1 / -0.0
     - +0.1 / -0.2
     - +0.1 / +0.0
   * - ``pt_ out`` setup
     - -0.2 / -0.4
     - -0.1 / -0.4
     - -0.1 / -0.2
     - -0.2 / -0.4
     - -0.1 / -0.4
     - -0.1 / -0.2
   * - ``pt_ready`` hold
     - -0.0 / -0.0
     - -0.1 / -0.1
     - -0.1 / -0.1
     - -0.0 / -0.0
     - -0.1 / -0.1
     - -0.1 / -0.1
   * - ``pt_ready`` setup
     - +0.1 / +0.1
     - +0.0 / +0.0
     - -0.0 / -0.0
     - +0.1 / +0.1
     - +0.0 / +0.0
     - -0.0 / -0.0
   * - ``rx_ in`` hold
     - +0.2 / -0.1
     - +0.0 / -0.1
     - +0.0 / -0.1
     - +0.2 / -0.1
     - +0.0 / -0.1
     - +0.0 / -0.1
   * - ``rx_ in`` setup
     - +0.1 / -0.1
     - +0.1 / -0.0
     - +0.1 / -0.0
     - +0.1 / -0.1
     - +0.1 / -0.0
     - +0.1 / -0.0
   * - ``rx_ out`` hold
     - -0.1 / -0.1
     - -0.0 / -0.0
     - +0.0 / +0.0
     - -0.1 / -0.1
     - -0.0 / -0.0
     - +0.0 / +0.0
   * - ``rx_ out`` setup
     - -0.3 / -0.3
     - -0.3 / -0.3
     - -0.1 / -0.1
     - -0.3 / -0.3
     - -0.3 / -0.3
     - -0.1 / -0.1
   * - ``scan_in`` hold
     - +0.1 / -0.8
     - +0.0 / -0.9
     - +0.0 / -0.9
     - +0.1 / -0.8
     - +0.0 / -0.9
     - +0.0 / -0.9
   * - ``scan_in`` setup
     - +0.6 / -0.1
     - +0.7 / -0.1
     - +0.7 / -0.0
     - +0.6 / -0.1
     - +0.7 / -0.1
     - +0.7 / -0.0
   * - ``scan_out`` hold
     - +0.5 / -0.3
     - +0.9 / -0.2
     - +0.7 / -0.2
     - +0.5 / -0.3
     - +0.9 / -0.2
     - +0.7 / -0.2
   * - ``scan_out`` setup
     - -0.5 / -1.0
     - -0.5 / -1.4
     - -0.2 / -1.4
     - -0.5 / -1.0
     - -0.5 / -1.3
     - -0.2 / -1.4

Release 1.3
-----------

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
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - +0.0
   * - ``ahb_ out`` hold
     - -0.0
     - +0.0
     - +0.0
     - -0.0
     - +0.0
     - +0.0
   * - ``ahb_ out`` setup
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - -0.0
     - +0.0
   * - ``core_rst_n in`` setup
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - +0.0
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
     - -0.0
     - +0.0
     - +0.0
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
     - +0.0
     - +0.0
     - +0.0
     - +0.0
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
     - -0.0
     - +0.0
     - -0.0
     - -0.0
     - +0.0
     - -0.0
   * - ``rx_ in`` setup
     - -0.0
     - +0.0
     - +0.0
     - -0.0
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
     - -0.0
     - +0.0
     - +0.0
     - -0.0
     - +0.0
   * - ``scan_in`` setup
     - -0.0
     - +0.0
     - -0.0
     - +0.0
     - +0.0
     - -0.0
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
     - +0.2 / -0.2
     - +0.2 / -0.1
     - +0.1 / -0.1
     - +0.2 / -0.2
     - +0.2 / -0.1
     - +0.1 / -0.1
   * - ``ae_ out`` setup
     - -0.4 / -0.7
     - -0.2 / -0.4
     - -0.2 / -0.5
     - -0.4 / -0.7
     - -0.2 / -0.4
     - -0.2 / -0.5
   * - ``ahb_ in`` hold
     - -0.2 / -0.4
     - -0.1 / -0.3
     - -0.2 / -0.3
     - -0.2 / -0.4
     - -0.1 / -0.3
     - -0.2 / -0.3
   * - ``ahb_ in`` setup
     - +0.3 / -0.1
     - +0.3 / -0.1
     - +0.3 / +0.0
     - +0.3 / -0.1
     - +0.3 / -0.1
     - +0.3 / +0.0
   * - ``ahb_ out`` hold
     - +0.2 / +0.1
     - +0.3 / +0.1
     - +0.3 / +0.2
     - +0.2 / +0.1
     - +0.3 / +0.1
     - +0.3 / +0.2
   * - ``ahb_ out`` setup
     - -0.5 / -0.8
     - -0.4 / -0.5
     - -0.4 / -0.5
     - -0.5 / -0.8
     - -0.4 / -0.5
     - -0.4 / -0.5
   * - ``core_rst_n in`` setup
     - +169.7 / +169.7, 1 with cause
     - +123.8 / +123.8, 1 with cause
     - +98.7 / +98.7, 1 with cause
     - +169.7 / +169.7, 1 with cause
     - +123.8 / +123.8, 1 with cause
     - +98.7 / +98.7, 1 with cause
   * - ``err_ out`` hold
     - +0.1 / +0.0
     - +0.1 / -0.1
     - +0.1 / -0.1
     - +0.1 / +0.0
     - +0.1 / -0.1
     - +0.1 / -0.1
   * - ``err_ out`` setup
     - -0.5 / -0.6
     - -0.2 / -0.3
     - -0.3 / -0.4
     - -0.5 / -0.6
     - -0.2 / -0.3
     - -0.3 / -0.4
   * - ``err_ready`` hold
     - -0.1 / -0.1
     - -0.1 / -0.1
     - -0.1 / -0.1
     - -0.1 / -0.1
     - -0.1 / -0.1
     - -0.1 / -0.1
   * - ``err_ready`` setup
     - +0.0 / +0.0
     - +0.1 / +0.1
     - +0.0 / +0.0
     - +0.0 / +0.0
     - +0.1 / +0.1
     - +0.0 / +0.0
   * - ``fab_rst_n in`` setup
     - +65.6 / +65.6, 1 with cause
     - +48.2 / +48.2, 1 with cause
     - +38.7 / +38.7, 1 with cause
     - +65.6 / +65.6, 1 with cause
     - +48.2 / +48.2, 1 with cause
     - +38.7 / +38.7, 1 with cause
   * - ``pt_ out`` hold
     - +0.2 / +0.0
     - +0.2 / -0.1
     - +0.1 / +0.0
     - +0.2 / +0.0
     - +0.2 / -0.1
     - +0.1 / +0.0
   * - ``pt_ out`` setup
     - -0.4 / -0.6
     - -0.3 / -0.7
     - -0.2 / -0.3
     - -0.4 / -0.6
     - -0.3 / -0.7
     - -0.2 / -0.3
   * - ``pt_ready`` hold
     - -0.2 / -0.2
     - -0.1 / -0.1
     - -0.1 / -0.1
     - -0.2 / -0.2
     - -0.1 / -0.1
     - -0.1 / -0.1
   * - ``pt_ready`` setup
     - +0.1 / +0.1
     - +0.1 / +0.1
     - +0.1 / +0.1
     - +0.1 / +0.1
     - +0.1 / +0.1
     - +0.1 / +0.1
   * - ``rx_ in`` hold
     - +0.0 / -0.3
     - -0.0 / -0.2
     - +0.0 / -0.2
     - +0.0 / -0.3
     - -0.0 / -0.2
     - +0.0 / -0.2
   * - ``rx_ in`` setup
     - +0.3 / -0.1
     - +0.2 / -0.1
     - +0.1 / -0.1
     - +0.3 / -0.1
     - +0.2 / -0.1
     - +0.1 / -0.1
   * - ``rx_ out`` hold
     - +0.0 / +0.0
     - +0.1 / +0.1
     - +0.1 / +0.1
     - +0.0 / +0.0
     - +0.1 / +0.1
     - +0.1 / +0.1
   * - ``rx_ out`` setup
     - -0.4 / -0.4
     - -0.3 / -0.3
     - -0.3 / -0.3
     - -0.4 / -0.4
     - -0.3 / -0.3
     - -0.3 / -0.3
   * - ``scan_in`` hold
     - +0.0 / -0.3
     - -0.1 / -0.2
     - -0.1 / -0.3
     - +0.0 / -0.3
     - -0.1 / -0.2
     - -0.1 / -0.3
   * - ``scan_in`` setup
     - +0.2 / -0.0
     - +0.2 / +0.1
     - +0.2 / +0.0
     - +0.2 / -0.0
     - +0.2 / +0.1
     - +0.2 / +0.0
   * - ``scan_out`` hold
     - +0.4 / -0.1
     - +0.1 / -0.0
     - +0.1 / -0.0
     - +0.4 / -0.1
     - +0.1 / -0.0
     - +0.1 / -0.0
   * - ``scan_out`` setup
     - -0.4 / -0.8
     - -0.2 / -0.8
     - -0.2 / -0.5
     - -0.4 / -0.8
     - -0.2 / -0.8
     - -0.2 / -0.5

Release 1.5
-----------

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
     - -0.0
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
     - +0.0
     - +0.0
     - +0.0
     - -0.0
   * - ``core_rst_n in`` setup
     - -0.0
     - +0.0
     - +0.0
     - -0.0
     - +0.0
     - +0.0
   * - ``err_ out`` hold
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - +0.0
   * - ``err_ out`` setup
     - -0.0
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
     - -0.0
     - +0.0
     - +0.0
     - +0.0
   * - ``fab_rst_n in`` setup
     - +0.0
     - -0.0
     - +0.0
     - +0.0
     - -0.0
     - +0.0
   * - ``pt_ out`` hold
     - -0.0
     - +0.0
     - +0.0
     - -0.0
     - +0.0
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
     - -0.0
     - -0.0
     - +0.0
     - -0.0
     - -0.0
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
     - -0.0
   * - ``rx_ out`` hold
     - -0.0
     - +0.0
     - -0.0
     - -0.0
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
     - +0.0
   * - ``scan_in`` setup
     - +0.0
     - +0.0
     - -0.0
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
     - +0.2 / -0.3
     - +0.0 / -0.2
     - +0.0 / -0.2
     - +0.2 / -0.3
     - +0.0 / -0.2
     - +0.0 / -0.2
   * - ``ae_ out`` setup
     - -0.1 / -0.6
     - +0.1 / -0.6
     - +0.0 / -0.3
     - -0.1 / -0.6
     - +0.1 / -0.6
     - +0.0 / -0.3
   * - ``ahb_ in`` hold
     - -0.2 / -0.2
     - -0.1 / -0.2
     - -0.1 / -0.2
     - -0.2 / -0.2
     - -0.1 / -0.2
     - -0.1 / -0.2
   * - ``ahb_ in`` setup
     - +0.2 / -0.2
     - +0.1 / -0.1
     - +0.1 / -0.1
     - +0.2 / -0.2
     - +0.1 / -0.1
     - +0.1 / -0.1
   * - ``ahb_ out`` hold
     - +0.1 / +0.1
     - +0.1 / +0.1
     - +0.2 / +0.1
     - +0.1 / +0.1
     - +0.1 / +0.1
     - +0.2 / +0.1
   * - ``ahb_ out`` setup
     - -0.4 / -0.7
     - -0.4 / -0.5
     - -0.2 / -0.4
     - -0.4 / -0.7
     - -0.4 / -0.5
     - -0.2 / -0.4
   * - ``core_rst_n in`` setup
     - +189.5 / +189.5, 1 with cause
     - +140.6 / +140.6, 1 with cause
     - +113.2 / +113.2, 1 with cause
     - +189.5 / +189.5, 1 with cause
     - +140.6 / +140.6, 1 with cause
     - +113.2 / +113.2, 1 with cause
   * - ``err_ out`` hold
     - +0.1 / -0.1
     - -0.0 / -0.2
     - +0.0 / -0.1
     - +0.1 / -0.1
     - -0.0 / -0.2
     - +0.0 / -0.1
   * - ``err_ out`` setup
     - -0.2 / -0.6
     - +0.1 / -0.2
     - +0.0 / -0.1
     - -0.2 / -0.6
     - +0.1 / -0.2
     - +0.0 / -0.1
   * - ``err_ready`` hold
     - +0.1 / +0.1
     - +0.1 / +0.1
     - -0.0 / -0.0
     - +0.1 / +0.1
     - +0.1 / +0.1
     - -0.0 / -0.0
   * - ``err_ready`` setup
     - +0.0 / +0.0
     - +0.0 / +0.0
     - +0.0 / +0.0
     - +0.0 / +0.0
     - +0.0 / +0.0
     - +0.0 / +0.0
   * - ``fab_rst_n in`` setup
     - +76.0 / +76.0, 1 with cause
     - +55.9 / +55.9, 1 with cause
     - +44.6 / +44.6, 1 with cause
     - +76.0 / +76.0, 1 with cause
     - +55.9 / +55.9, 1 with cause
     - +44.6 / +44.6, 1 with cause
   * - ``pt_ out`` hold
     - +0.1 / -0.3
     - +0.1 / -0.3
     - +0.2 / +0.0
     - +0.1 / -0.3
     - +0.1 / -0.3
     - +0.2 / +0.0
   * - ``pt_ out`` setup
     - -0.1 / -0.8
     - +0.0 / -0.4
     - -0.1 / -0.3
     - -0.1 / -0.8
     - +0.0 / -0.4
     - -0.1 / -0.3
   * - ``pt_ready`` hold
     - +0.0 / +0.0
     - +0.0 / +0.0
     - -0.0 / -0.0
     - +0.0 / +0.0
     - +0.0 / +0.0
     - -0.0 / -0.0
   * - ``pt_ready`` setup
     - +0.0 / +0.0
     - -0.0 / -0.0
     - +0.0 / +0.0
     - +0.0 / +0.0
     - -0.0 / -0.0
     - +0.0 / +0.0
   * - ``rx_ in`` hold
     - +0.2 / -0.1
     - +0.2 / -0.1
     - +0.1 / -0.1
     - +0.2 / -0.1
     - +0.2 / -0.1
     - +0.1 / -0.1
   * - ``rx_ in`` setup
     - +0.1 / -0.2
     - +0.1 / -0.2
     - +0.1 / -0.1
     - +0.1 / -0.2
     - +0.1 / -0.2
     - +0.1 / -0.1
   * - ``rx_ out`` hold
     - -0.1 / -0.1
     - -0.1 / -0.1
     - +0.1 / +0.1
     - -0.1 / -0.1
     - -0.1 / -0.1
     - +0.1 / +0.1
   * - ``rx_ out`` setup
     - -0.2 / -0.2
     - -0.2 / -0.2
     - -0.1 / -0.1
     - -0.2 / -0.2
     - -0.2 / -0.2
     - -0.1 / -0.1
   * - ``scan_in`` hold
     - +0.2 / -0.2
     - +0.2 / -0.1
     - +0.0 / -0.1
     - +0.2 / -0.2
     - +0.2 / -0.1
     - +0.0 / -0.1
   * - ``scan_in`` setup
     - +0.1 / -0.1
     - +0.1 / -0.2
     - +0.1 / -0.0
     - +0.1 / -0.1
     - +0.1 / -0.2
     - +0.1 / -0.0
   * - ``scan_out`` hold
     - +0.0 / -0.2
     - +0.2 / -0.2
     - +0.2 / -0.1
     - +0.0 / -0.2
     - +0.2 / -0.2
     - +0.2 / -0.1
   * - ``scan_out`` setup
     - -0.2 / -0.9
     - -0.0 / -0.5
     - -0.0 / -0.3
     - -0.2 / -0.9
     - -0.0 / -0.5
     - -0.0 / -0.3
