Context check tables
====================

Written by ``scripts/context_tables.py`` from the check folders of run h17 (commit dda0123's scripts, the working folder's build of the three record runs).
Step 1 gives the hand-off netlist's worst slack of each port group in
sign-off's context less sign-off's own figure. Step 2 gives how far the
views' port slacks lie above and below step 1's, port by port, as most
above / most below. All figures in ps.

Release 1.7, 850 MHz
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
     - +0.0
     - +0.0
     - +0.0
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
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - +0.0
   * - ``err_ready`` setup
     - +0.0
     - -0.0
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
     - -0.0
     - +0.0
     - +0.0
     - -0.0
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
     - +0.4 / +0.1
     - +0.2 / -0.2
     - +0.3 / +0.1
     - +0.4 / +0.1
     - +0.2 / -0.2
     - +0.3 / +0.1
   * - ``ae_ out`` setup
     - -0.6 / -1.1
     - -0.3 / -0.9
     - -0.3 / -0.6
     - -0.6 / -1.1
     - -0.3 / -0.9
     - -0.3 / -0.6
   * - ``ahb_ in`` hold
     - -0.3 / -0.4
     - -0.4 / -0.5
     - -0.4 / -0.5
     - -0.3 / -0.4
     - -0.4 / -0.5
     - -0.4 / -0.5
   * - ``ahb_ in`` setup
     - +0.4 / +0.1
     - +0.4 / +0.2
     - +0.4 / +0.1
     - +0.4 / +0.1
     - +0.4 / +0.2
     - +0.4 / +0.1
   * - ``ahb_ out`` hold
     - +0.4 / +0.2
     - +0.4 / +0.3
     - +0.4 / +0.2
     - +0.4 / +0.2
     - +0.4 / +0.3
     - +0.4 / +0.2
   * - ``ahb_ out`` setup
     - -0.5 / -1.0
     - -0.6 / -0.8
     - -0.5 / -0.7
     - -0.5 / -1.0
     - -0.6 / -0.8
     - -0.5 / -0.7
   * - ``core_rst_n in`` setup
     - +174.1 / +174.1, 1 with cause
     - +127.0 / +127.0, 1 with cause
     - +101.6 / +101.6, 1 with cause
     - +174.1 / +174.1, 1 with cause
     - +127.0 / +127.0, 1 with cause
     - +101.6 / +101.6, 1 with cause
   * - ``err_ out`` hold
     - +0.3 / +0.3
     - +0.2 / +0.0
     - +0.3 / +0.2
     - +0.3 / +0.3
     - +0.2 / +0.0
     - +0.3 / +0.2
   * - ``err_ out`` setup
     - -0.7 / -0.7
     - -0.4 / -0.5
     - -0.4 / -0.4
     - -0.7 / -0.7
     - -0.4 / -0.5
     - -0.4 / -0.4
   * - ``err_ready`` hold
     - -0.4 / -0.4
     - -0.2 / -0.2
     - -0.3 / -0.3
     - -0.4 / -0.4
     - -0.2 / -0.2
     - -0.3 / -0.3
   * - ``err_ready`` setup
     - +0.2 / +0.2
     - +0.2 / +0.2
     - +0.2 / +0.2
     - +0.2 / +0.2
     - +0.2 / +0.2
     - +0.2 / +0.2
   * - ``fab_rst_n in`` setup
     - +60.3 / +60.3, 1 with cause
     - +44.6 / +44.6, 1 with cause
     - +35.7 / +35.7, 1 with cause
     - +60.3 / +60.3, 1 with cause
     - +44.6 / +44.6, 1 with cause
     - +35.7 / +35.7, 1 with cause
   * - ``pt_ out`` hold
     - +0.4 / +0.3
     - +0.3 / -0.0
     - +0.2 / +0.0
     - +0.4 / +0.3
     - +0.3 / -0.0
     - +0.2 / +0.0
   * - ``pt_ out`` setup
     - -0.7 / -1.2
     - -0.4 / -0.6
     - -0.4 / -0.4
     - -0.7 / -1.2
     - -0.4 / -0.6
     - -0.4 / -0.4
   * - ``pt_ready`` hold
     - -0.5 / -0.5
     - -0.2 / -0.2
     - -0.2 / -0.2
     - -0.5 / -0.5
     - -0.2 / -0.2
     - -0.2 / -0.2
   * - ``pt_ready`` setup
     - +0.2 / +0.2
     - +0.1 / +0.1
     - +0.1 / +0.1
     - +0.2 / +0.2
     - +0.1 / +0.1
     - +0.1 / +0.1
   * - ``rx_ in`` hold
     - -0.3 / -0.5
     - -0.1 / -0.3
     - -0.2 / -0.3
     - -0.3 / -0.5
     - -0.1 / -0.3
     - -0.2 / -0.3
   * - ``rx_ in`` setup
     - +0.5 / +0.1
     - +0.3 / +0.1
     - +0.3 / +0.1
     - +0.5 / +0.1
     - +0.3 / +0.1
     - +0.3 / +0.1
   * - ``rx_ out`` hold
     - +0.3 / +0.3
     - +0.0 / +0.0
     - +0.2 / +0.2
     - +0.3 / +0.3
     - +0.0 / +0.0
     - +0.2 / +0.2
   * - ``rx_ out`` setup
     - -0.7 / -0.7
     - -0.4 / -0.4
     - -0.4 / -0.4
     - -0.7 / -0.7
     - -0.4 / -0.4
     - -0.4 / -0.4
   * - ``scan_in`` hold
     - -0.3 / -0.6
     - -0.1 / -0.5
     - -0.2 / -0.4
     - -0.3 / -0.6
     - -0.1 / -0.5
     - -0.2 / -0.4
   * - ``scan_in`` setup
     - +0.4 / +0.2
     - +0.3 / +0.1
     - +0.3 / +0.2
     - +0.4 / +0.2
     - +0.3 / +0.1
     - +0.3 / +0.2
   * - ``scan_out`` hold
     - +0.4 / -0.1
     - +0.4 / -0.1
     - +0.2 / -0.2
     - +0.4 / -0.1
     - +0.4 / -0.1
     - +0.2 / -0.2
   * - ``scan_out`` setup
     - -0.7 / -1.3
     - -0.5 / -0.9
     - -0.5 / -0.8
     - -0.7 / -1.3
     - -0.5 / -0.9
     - -0.5 / -0.8

Release 1.7, 1 GHz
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
     - -0.0
   * - ``ahb_ in`` hold
     - -0.0
     - +0.0
     - +0.0
     - -0.0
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
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - -0.0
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
     - +0.0
     - -0.0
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
     - -0.0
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
     - -0.0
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
     - -0.0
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
     - +0.0 / -0.2
     - +0.1 / -0.2
     - +0.1 / -0.1
     - +0.0 / -0.2
     - +0.1 / -0.2
     - +0.1 / -0.1
   * - ``ae_ out`` setup
     - -0.2 / -0.7
     - -0.1 / -0.3
     - -0.1 / -0.4
     - -0.2 / -0.7
     - -0.1 / -0.3
     - -0.1 / -0.4
   * - ``ahb_ in`` hold
     - -0.2 / -0.4
     - -0.2 / -0.4
     - -0.3 / -0.4
     - -0.2 / -0.4
     - -0.2 / -0.4
     - -0.3 / -0.4
   * - ``ahb_ in`` setup
     - +0.3 / -0.1
     - +0.3 / -0.4
     - +0.3 / -0.1
     - +0.3 / -0.1
     - +0.3 / -0.4
     - +0.3 / -0.1
   * - ``ahb_ out`` hold
     - +0.4 / +0.2
     - +0.3 / +0.1
     - +0.3 / +0.2
     - +0.4 / +0.2
     - +0.3 / +0.1
     - +0.3 / +0.2
   * - ``ahb_ out`` setup
     - -0.5 / -0.8
     - -0.5 / -0.7
     - -0.4 / -0.6
     - -0.5 / -0.8
     - -0.5 / -0.7
     - -0.4 / -0.6
   * - ``core_rst_n in`` setup
     - +172.6 / +172.6, 1 with cause
     - +126.8 / +126.8, 1 with cause
     - +101.7 / +101.7, 1 with cause
     - +172.6 / +172.6, 1 with cause
     - +126.8 / +126.8, 1 with cause
     - +101.7 / +101.7, 1 with cause
   * - ``err_ out`` hold
     - +0.1 / -0.1
     - +0.1 / -0.0
     - +0.1 / -0.0
     - +0.1 / -0.1
     - +0.1 / -0.0
     - +0.1 / -0.0
   * - ``err_ out`` setup
     - -0.3 / -0.7
     - -0.1 / -0.4
     - -0.2 / -0.3
     - -0.3 / -0.7
     - -0.1 / -0.4
     - -0.2 / -0.3
   * - ``err_ready`` hold
     - -0.0 / -0.0
     - -0.1 / -0.1
     - -0.1 / -0.1
     - -0.0 / -0.0
     - -0.1 / -0.1
     - -0.1 / -0.1
   * - ``err_ready`` setup
     - +0.0 / +0.0
     - +0.0 / +0.0
     - +0.0 / +0.0
     - +0.0 / +0.0
     - +0.0 / +0.0
     - +0.0 / +0.0
   * - ``fab_rst_n in`` setup
     - +63.3 / +63.3, 1 with cause
     - +46.6 / +46.6, 1 with cause
     - +37.2 / +37.2, 1 with cause
     - +63.3 / +63.3, 1 with cause
     - +46.6 / +46.6, 1 with cause
     - +37.2 / +37.2, 1 with cause
   * - ``pt_ out`` hold
     - +0.1 / +0.0
     - +0.1 / -0.2
     - +0.1 / +0.0
     - +0.1 / +0.0
     - +0.1 / -0.2
     - +0.1 / +0.0
   * - ``pt_ out`` setup
     - -0.3 / -0.4
     - -0.2 / -0.3
     - -0.2 / -0.3
     - -0.3 / -0.4
     - -0.2 / -0.3
     - -0.2 / -0.3
   * - ``pt_ready`` hold
     - -0.0 / -0.0
     - -0.1 / -0.1
     - -0.1 / -0.1
     - -0.0 / -0.0
     - -0.1 / -0.1
     - -0.1 / -0.1
   * - ``pt_ready`` setup
     - +0.0 / +0.0
     - +0.1 / +0.1
     - +0.1 / +0.1
     - +0.0 / +0.0
     - +0.1 / +0.1
     - +0.1 / +0.1
   * - ``rx_ in`` hold
     - +0.1 / -0.2
     - +0.1 / -0.1
     - +0.0 / -0.1
     - +0.1 / -0.2
     - +0.1 / -0.1
     - +0.0 / -0.1
   * - ``rx_ in`` setup
     - +0.1 / -0.1
     - +0.2 / -0.1
     - +0.1 / -0.0
     - +0.1 / -0.1
     - +0.2 / -0.1
     - +0.1 / -0.0
   * - ``rx_ out`` hold
     - +0.0 / +0.0
     - +0.1 / +0.1
     - +0.1 / +0.1
     - +0.0 / +0.0
     - +0.1 / +0.1
     - +0.1 / +0.1
   * - ``rx_ out`` setup
     - -0.4 / -0.4
     - -0.2 / -0.2
     - -0.2 / -0.2
     - -0.4 / -0.4
     - -0.2 / -0.2
     - -0.2 / -0.2
   * - ``scan_in`` hold
     - -0.0 / -0.4
     - +0.0 / -0.3
     - -0.0 / -0.3
     - -0.0 / -0.4
     - +0.0 / -0.3
     - -0.0 / -0.3
   * - ``scan_in`` setup
     - +0.3 / +0.0
     - +0.2 / +0.1
     - +0.2 / +0.0
     - +0.3 / +0.0
     - +0.2 / +0.1
     - +0.2 / +0.0
   * - ``scan_out`` hold
     - +0.0 / -0.2
     - +0.2 / -0.2
     - +0.1 / -0.1
     - +0.0 / -0.2
     - +0.2 / -0.2
     - +0.1 / -0.1
   * - ``scan_out`` setup
     - -0.3 / -0.8
     - -0.1 / -0.6
     - -0.1 / -0.5
     - -0.3 / -0.8
     - -0.1 / -0.6
     - -0.1 / -0.5

Release 1.7, 1 GHz low power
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
     - -0.0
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
     - +0.0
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
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - +0.0
   * - ``pt_ready`` hold
     - -0.0
     - +0.0
     - +0.0
     - -0.0
     - +0.0
     - +0.0
   * - ``pt_ready`` setup
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - -0.0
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
     - -0.0
     - +0.0
     - +0.0
     - -0.0
     - +0.0
   * - ``rx_ out`` setup
     - -0.0
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - +0.0
   * - ``scan_in`` hold
     - -0.0
     - +0.0
     - +0.0
     - -0.0
     - +0.0
     - +0.0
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
     - +0.3 / +0.1
     - +0.3 / +0.0
     - +0.3 / -0.0
     - +0.3 / +0.1
     - +0.3 / +0.0
     - +0.3 / -0.0
   * - ``ae_ out`` setup
     - -0.5 / -0.9
     - -0.4 / -0.6
     - -0.3 / -0.6
     - -0.5 / -0.9
     - -0.4 / -0.6
     - -0.3 / -0.6
   * - ``ahb_ in`` hold
     - -0.3 / -0.5
     - -0.4 / -0.5
     - -0.4 / -0.5
     - -0.3 / -0.5
     - -0.4 / -0.5
     - -0.4 / -0.5
   * - ``ahb_ in`` setup
     - +0.4 / -0.2
     - +0.4 / +0.1
     - +0.4 / +0.1
     - +0.4 / -0.2
     - +0.4 / +0.1
     - +0.4 / +0.1
   * - ``ahb_ out`` hold
     - +0.5 / +0.3
     - +0.4 / +0.3
     - +0.4 / +0.3
     - +0.5 / +0.3
     - +0.4 / +0.3
     - +0.4 / +0.3
   * - ``ahb_ out`` setup
     - -0.6 / -1.0
     - -0.6 / -0.9
     - -0.6 / -0.7
     - -0.6 / -1.0
     - -0.6 / -0.9
     - -0.6 / -0.7
   * - ``core_rst_n in`` setup
     - +199.0 / +199.0, 1 with cause
     - +146.4 / +146.4, 1 with cause
     - +118.0 / +118.0, 1 with cause
     - +199.0 / +199.0, 1 with cause
     - +146.4 / +146.4, 1 with cause
     - +118.0 / +118.0, 1 with cause
   * - ``err_ out`` hold
     - +0.3 / +0.2
     - +0.1 / -0.1
     - +0.2 / +0.1
     - +0.3 / +0.2
     - +0.1 / -0.1
     - +0.2 / +0.1
   * - ``err_ out`` setup
     - -0.6 / -0.7
     - -0.1 / -0.3
     - -0.3 / -0.4
     - -0.6 / -0.7
     - -0.1 / -0.3
     - -0.3 / -0.4
   * - ``err_ready`` hold
     - -0.4 / -0.4
     - -0.1 / -0.1
     - -0.3 / -0.3
     - -0.4 / -0.4
     - -0.1 / -0.1
     - -0.3 / -0.3
   * - ``err_ready`` setup
     - +0.3 / +0.3
     - +0.2 / +0.2
     - +0.3 / +0.3
     - +0.3 / +0.3
     - +0.2 / +0.2
     - +0.3 / +0.3
   * - ``fab_rst_n in`` setup
     - +65.3 / +65.3, 1 with cause
     - +48.3 / +48.3, 1 with cause
     - +38.7 / +38.7, 1 with cause
     - +65.3 / +65.3, 1 with cause
     - +48.3 / +48.3, 1 with cause
     - +38.7 / +38.7, 1 with cause
   * - ``pt_ out`` hold
     - +0.4 / -0.1
     - +0.3 / -0.1
     - +0.3 / +0.0
     - +0.4 / -0.1
     - +0.3 / -0.1
     - +0.3 / +0.0
   * - ``pt_ out`` setup
     - -0.5 / -1.0
     - -0.3 / -0.7
     - -0.3 / -0.4
     - -0.5 / -1.0
     - -0.3 / -0.7
     - -0.3 / -0.4
   * - ``pt_ready`` hold
     - -0.2 / -0.2
     - -0.2 / -0.2
     - -0.3 / -0.3
     - -0.2 / -0.2
     - -0.2 / -0.2
     - -0.3 / -0.3
   * - ``pt_ready`` setup
     - +0.3 / +0.3
     - +0.2 / +0.2
     - +0.2 / +0.2
     - +0.3 / +0.3
     - +0.2 / +0.2
     - +0.2 / +0.2
   * - ``rx_ in`` hold
     - -0.2 / -0.4
     - +0.0 / -0.3
     - -0.2 / -0.4
     - -0.2 / -0.4
     - +0.0 / -0.3
     - -0.2 / -0.4
   * - ``rx_ in`` setup
     - +0.4 / +0.1
     - +0.3 / +0.0
     - +0.3 / +0.1
     - +0.4 / +0.1
     - +0.3 / +0.0
     - +0.3 / +0.1
   * - ``rx_ out`` hold
     - +0.3 / +0.3
     - +0.1 / +0.1
     - +0.2 / +0.2
     - +0.3 / +0.3
     - +0.1 / +0.1
     - +0.2 / +0.2
   * - ``rx_ out`` setup
     - -0.6 / -0.6
     - -0.5 / -0.5
     - -0.4 / -0.4
     - -0.6 / -0.6
     - -0.5 / -0.5
     - -0.4 / -0.4
   * - ``scan_in`` hold
     - -0.3 / -0.5
     - -0.1 / -0.5
     - -0.2 / -0.4
     - -0.3 / -0.5
     - -0.1 / -0.5
     - -0.2 / -0.4
   * - ``scan_in`` setup
     - +0.4 / +0.3
     - +0.3 / +0.0
     - +0.3 / +0.1
     - +0.4 / +0.3
     - +0.3 / +0.1
     - +0.3 / +0.1
   * - ``scan_out`` hold
     - +0.2 / -0.1
     - +0.3 / -0.1
     - +0.2 / +0.0
     - +0.2 / -0.1
     - +0.3 / -0.1
     - +0.2 / +0.0
   * - ``scan_out`` setup
     - -0.5 / -1.0
     - -0.4 / -0.7
     - -0.3 / -0.6
     - -0.5 / -1.0
     - -0.4 / -0.7
     - -0.3 / -0.6
