004: core ring joined to the supply pads
========================================

The first grid used ``add_pdn_ring -connect_to_pads`` with the twelve core
supply pads named by ``-power_pads`` and ``-ground_pads``. pdngen warned
that those options are deprecated and then drew no shape at all between the
ring and the pads: the lowest VDD shape of the floorplan was the ring's own
edge, 29 um inside the core edge. The same held with ``-pad_offsets`` and
with ``-connect_to_pad_layers``. The pads' supply pins lie 2 to 40 um inside
the pad edge (TopMetal1 buses at 140 to 158 um and 160 to 178 um from the
outer edge, and a TopMetal2 VDD pin at 141.5 to 156.5 um), and pdngen finds
no pin on the edge that faces the core.

``flow/pad_straps.tcl`` now draws the twelve straps after pdngen, 60 um
wide. VDD is the outer ring, so a VDD strap runs on TopMetal2 from the pad's
TopMetal2 pin and needs vias only where the ring is on TopMetal1 (east and
west). A VSS strap crosses the VDD ring, so it uses the top metal that the
ring does not use on that side, with TopVia2 arrays on the 1.96 um pitch at
the ring and, on TopMetal2, at the pad's TopMetal1 bus.

``check_power_grid`` on the floorplan with the straps then failed on VSS
with 378 unconnected Metal1 pieces, all between 362.66 and 366.44 um high
and 360 to 776 um across::

   [WARNING PSM-0038] Unconnected shape on net VSS at (751.760um, 362.660um) - (752.875um, 363.100um), layer: Metal1.
   [ERROR PSM-0069] Check connectivity failed on VSS.

These are the rails of the bottom rows, which ``-extend_to_core_ring``
carries west to the ring through ``u_surv0``, flush in the corner, where the
macro's obstructions cut them into pieces. The survivor stack now starts
20 um east of the core edge, so those rows keep a segment west of the
macros that reaches the ring on its own. On the next placed database both
nets passed::

   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After
   * - shapes between the ring and the pads
     - 0
     - 12 straps
   * - unconnected Metal1 pieces
     - 378 (VSS)
     - 0

The straps' resistance and current density have not been analysed yet.
