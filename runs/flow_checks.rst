Flow checks
===========

The stages through placement now stop with a non-zero exit and a message
that names the fault, where before they went on. Each check was run once on
a deliberately broken copy of a good input, in a scratch folder, and failed
as intended. The same stages pass on the unbroken design
(``place_close.rst``).

.. list-table::
   :header-rows: 1
   :widths: 22 18 30 30

   * - Check
     - Stage
     - Broken input
     - Result
   * - Constraint that matches nothing
     - floorplan, placement
     - Functional SDC with ``u_ahb_regs.creq*`` misspelled
     - Exit 1 at the floorplan, 2 lines match nothing
   * - Unconstrained endpoint, functional mode
     - placement
     - Functional SDC without the output delays of ``ae_*``
     - Exit 1, 16 endpoints (``ae_enable``)
   * - Unconstrained endpoint, shift mode
     - placement
     - Shift SDC without ``scan_out[3]``
     - Exit 1, 1 endpoint
   * - Illegal macro
     - floorplan, placement
     - ``u_ctr_ram`` moved onto ``u_key_ram1``, 1 nm off its grid
     - Exit 1, overlap and 137 pins off the tracks
   * - Supply pin without a net
     - power grid, placement
     - An added cell whose supply pins are named ``VPWR`` and ``VGND``
     - Exit 1, 2 pins
   * - Broken supply grid
     - power grid, placement
     - VDD straps on M5 and M6 removed from the grid
     - Exit 1, VDD cut into 1,457 parts
   * - Equivalence
     - ``make equiv``
     - The output buffer of ``pt_data[0]`` changed to an inverter
     - Exit 2 (no answer) at a 120 s budget, make fails

The SDC checks catch the timer's warnings while the file is read, because a
pattern that finds nothing only warns and the constraint then does nothing.
The shift mode is read as a second mode with its own scene after the
functional checks. The supply check runs ``check_power_grid`` on VDD and
VSS, at the power-grid stage on the grid alone and after placement on the
cells too, after ``global_connect`` has also reached the buffers that
placement added.

You can point the stages at another SDC with ``FUNC_SDC`` and ``SHIFT_SDC``
in the environment, which is how the broken constraints were given.

Report lines
------------

::

   [WARNING STA-0349] instance 'u_ahb_regz.creq*' not found.
   Error: floorplan.tcl, 16 constraints: .../func_bad_name.sdc has 2 lines that match nothing

   Warning: There are 16 unconstrained endpoints.
     ae_enable[0]
   Error: place.tcl, 104 constraints: unconstrained endpoints in func mode

   Warning: There is 1 unconstrained endpoint.
     scan_out[3]
   Error: place.tcl, 109 constraints: unconstrained endpoints in shift mode

   macros: u_ctr_ram.u_macro has 137 signal pins off the tracks
   macros: u_ctr_ram.u_macro overlaps u_key_ram1.u_macro
   Error: place.tcl, 14 macros: 2 illegal macro placements

   supply: unconnected odd_supply_0/VPWR odd_supply_0/VGND
   Error: pdn.tcl, 47 supply: 2 supply pins without a net

   [WARNING PSM-9098] Cut off from the main part of net VDD: 1457 part(s) with 79211 cell and 2 block pins.
   [ERROR PSM-0069] Check connectivity failed on VDD.
   Error: place.tcl, 65 supply: VDD grid is not whole: PSM-0069

   Verdict: INCONCLUSIVE (exit 2): budget-exhausted 13663 compare points are not decided: ...
   equiv: FAIL (exit 2)

The equivalence checker did not find the inverted output. With the
default budget of 3,600 s it was still searching after 600 s, and a netlist
with one AND gate turned into an OR was still searching after 400 s. Only
exit 0 passes, so such a netlist fails, but only when the budget runs out
and without naming the difference. The budget is therefore 600 s, against
47 s for a pass.

Not checked
-----------

The macro check was seen to fail in the placement stage, where it reads the
saved power grid. The floorplan stage calls the same check right after the
macros are placed, but no broken floorplan setting was tried there.
``check_placement`` after legalization was not seen to fail, because the
macro check stops the broken run first. The stranded-row test of the grid
check at the power-grid stage passed instead of failing, because the power
grid draws no rails in the blocked notch where the row was put.
