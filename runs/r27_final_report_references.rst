Port references in the flow's final report
==========================================

The port budgets refer each input and output delay to a register near the port, chosen by the clock arrival once the tree is built. The routed repair chooses those registers again on the routed and extracted tree (d84fc02), as sign-off does, but the constraints that the flow writes at the tree build still named the earlier registers, and the final report read them. On the layout of d84fc02 it gave setup +4.1 ps, where the routed repair's view read +24.5 ps and sign-off +32.6 ps (runs r24 and r25).

The final report's hook now extracts the routed layout and reads the functional constraints again with the tree built, before the flow's own extraction and report. The base and then the ECO revision were laid out again in a clone of 02c21bf with the hook changed, from an empty build folder at eight threads. The base gave:

.. code-block:: text

   check_route: ok    setup worst slack 24.42 ps, total 0.00 ps
   check_route: ok    hold worst slack 10.05 ps
   check_route: PASS

.. list-table::
   :header-rows: 1

   * - Final report
     - Base setup (ps)
     - Base hold (ps)
     - ECO revision setup (ps)
     - ECO revision hold (ps)
   * - Constraints of the tree build (layouts of r25)
     - +4.1
     - +10.05
     - +4.18
     - +10.06
   * - References chosen on the routed tree
     - +24.42
     - +10.05
     - +23.26
     - +10.06

The layouts themselves are unchanged. The final DEF of each revision has the same checksum as that of the layout signed off in r25, because the hook changes no cell or wire and the flow's constraints file is copied from the routed stage, so the sign-off figures of r25 stand for this commit. The ECO stages before the final report still read the base's written constraints, so their own timing reports keep the tree build's references.
