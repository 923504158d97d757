Release 1.0
===========

emory_ide 1.0 is the receive-side PCIe IDE checker of the trusted-I/O
accelerator, hardened as one flat ASAP7 block at 850 MHz on an L-shaped
outline whose notch takes the link controller's receive buffer. It decrypts
IDE TLPs with AES-256-GCM on four lanes, checks each MAC, releases passing
TLPs in order, and reports failures with error records and cleared access
enables. The interface is specified in :doc:`interface`, the block in
:doc:`plan`, and what the top level needs in :doc:`integration`.

Release commit and sign-off run
-------------------------------

The release commit is ``926828a``. In a fresh clone of it with an empty
build folder, ``make signoff`` rebuilt synthesis and every layout stage and
ran the sign-off command, which gave SIGNOFF PASS with 28 checks passed and
the rest not applicable (frozen, antenna, rebuilt, levels, faults, and
record in a run that writes the record). The project's own checks (scan
shift, Vt share, utilization of the L, unknown outputs after reset on the
netlist) passed on the same layout. ``make handoff handoff-check`` then
built every hand-off view and passed all four view checks. The run is
recorded in ``runs/release.rst``, and sign-off's figures in
``runs/signoff.csv``. Later commits change only documents, records and the
script that draws the README's picture. A fresh clone of ``fa90160``
repeated the run with ``signoff run --release``: SIGNOFF PASS, 29 checks
passed, every recorded figure matched, and the own and hand-off checks
passed.

Results
-------

Every figure comes from the release run.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Target
     - Limit
     - Release run
   * - Setup at SS, func and shift
     - slack >= 0 at 1.176 ns
     - +63.7 ps, +246.0 ps
   * - Hold at SS and FF
     - slack >= 0
     - +31.3 ps, +11.3 ps
   * - Port budgets
     - met in both modes
     - met
   * - GHASH rate, sustained
     - at most 4.0 cycles a block
     - 4.000
   * - Verdict after the last data block
     - at most 12 cycles
     - 10
   * - Firmware counter access under traffic
     - at most 11 fab cycles
     - 11
   * - Static IR drop
     - at most 3% of the shared budget
     - 1.76% (12.3 mV)
   * - Power, workload at TT
     - reported
     - 49.5 mW
   * - Die area
     - at most 39,490 um2
     - 39,489.6 um2 (L of 29,617 um2)
   * - Cells
     - 102,000 ceiling
     - 66,042 after synthesis, 73,956 placed
   * - SLVT share
     - at most 32%
     - 0%
   * - DRC, LVS
     - nothing beyond a stock block
     - 0 markers, LVS passed
   * - Coverage
     - 90% of lines and branches
     - 98.2%, 97.5%
   * - Mutants
     - 26 of 30, 14 of 20 in control
     - 29 of 30, 20 of 20

Hand-off views
--------------

``make handoff`` writes the views from the routed database of the release
run, and ``make handoff-check`` checks them as the top level reads them.
They are generated files and are not committed: build them from the release
commit.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Check on the release layout
   * - ``emory_ide.gds``
     - Copy of the merged GDS that sign-off's DRC and LVS passed
   * - ``emory_ide.lef``
     - ``SIZE`` is the bounding box, every pin on its edge and layer, the
       L covered on M1 to M7 less 0.1 um round each pin, nothing in the
       notch but the block's own metal, at most 0.059 um deep, supply pins
       on M9
   * - ``emory_ide_{ss,tt,ff}.lib``
     - Every port arc within 0.6 ps of the netlist timed the same way. Of
       66 port figures, 58 differ from sign-off's by more than 5 ps, by
       pattern because sign-off drives the clock and input pins through a
       buffer that the views leave out (:doc:`integration`)
   * - ``emory_ide_{func,shift}.sdc``
     - Read in a fresh timing session with the netlist, the kit's Liberty
       and the SPEF: every worst setup and hold slack within 0.4 ps of
       sign-off's
   * - ``emory_ide.v``
     - Proved equal to the RTL with scan held off
   * - ``emory_ide.spef``
     - Extracted as sign-off extracts; used by the SDC check

Changes since the first signed-off layout
-----------------------------------------

The RTL was frozen at ``e66b573`` and signed off at ``0738503``. These
changes followed, each named with its reason in its commit:

- Firmware gets the counter SRAM within 10 core cycles under any traffic
  (``437bdd0``). Beat-0 drops and failures had held a ``CTR_LO`` read for
  228 core cycles in a 120-TLP burst, and without bound in longer ones.
- The second pending counter-update register, proved never occupied, was
  removed (``04f88b2``).
- Assertions on the 6-bit counts of TLPs in flight and GHASH credits, with
  no logic (``46e58bd``).
- Global placement keeps the cells in front of the SRAM pins at 40% density
  (``10bd6f8``), and the ECO stage, now part of the build, repairs the slews
  of the ``scan_en`` tree (``926828a``).
- The abstract covers the L, and the hand-off SPEF is extracted as sign-off
  extracts (``5ab899a``).

The testbench gained the ``records`` and ``transfer_resets`` runs, a
``CTR_HI`` preset sweep and a firmware-wait bound; the unit tests gained
clock-gating checks; and there are new stress, proof and netlist reset
checks (:doc:`verification`, :doc:`design_review` V1 to V7).

Known weaknesses
----------------

The full list is in :doc:`verification`. The ones that matter to the top
level:

- Hold at FF is the thinnest margin, +11.3 ps. The top level must meet the
  clock arrival and input slew that :doc:`integration` gives.
- The block's metal reaches up to 0.059 um past the notch edges. Keep the
  1 um halo round the receive buffer that :doc:`integration` gives.
- ``STATUS.CORE_RESET_SEEN`` after both resets together depends on which
  synchronized reset leaves first. Firmware that restarts with
  ``ahb_hresetn`` must install its keys without reading it.
- One sign-off mutant survives: lane 2's input clock-gate enable stuck at
  1, which changes power only. The unit tests' gating check catches it,
  sign-off's port-level testbench cannot.
- The equivalence check of a wrong netlist ends in its time budget rather
  than naming the difference; only exit 0 passes.

Open items
----------

Nothing is on the pending list in ``signoff/``. No locked limit was found
to misstate the requirements.
