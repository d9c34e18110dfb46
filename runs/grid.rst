Power grid
==========

The grid of ``flow/scripts/pdn.tcl`` has rails on M1 and M2, straps on M9
and via stacks between them, so M3 to M7 carry no strap. Its first
versions, built on the floorplan with the 21 macros in their columns,
failed in three ways before it connected every rail and macro.

Rails cut off under M8
----------------------

With M8 straps across the whole core, every rail of the other supply under
an M8 strap lost its stack, because the stack must pass through M8 where
the strap lies. pdngen stopped with::

   [WARNING PDN-0178] Remaining channel (195.1560, 68.8410) - (218.8080, 73.1790) on M2 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

M8 and M9 are both thin metal here, and rails run every 0.27 um, so no M8
strap can cross the rows. M8 now crosses M9 only above the macros, where
there are no rows, as a stripe of each macro's grid.

Pockets beside the descriptor banks
-----------------------------------

A descriptor bank (8.93 um wide) under a state bank (16.72 um) first shared
the state bank's pin edge. That left pockets of rows, 5.6 to 11.3 um wide,
between the descriptor banks of two columns standing back to back, which
no M9 strap of one supply crossed. The macros of a column now share its
back edge, so the space beside a descriptor bank opens into the channel.

Stacks dropped beside a neighbour
---------------------------------

With a halo of 2.16 um on the macro grids, seven macros had no VDD or no VSS
connection::

   [WARNING PSM-0039] Unconnected instance gen_link\[0\].u_link/VDD at location (131.404um, 131.424um).
   [ERROR PSM-0069] Check connectivity failed on VDD.

pdngen's failed-via report gave every stack within 2.16 um of an abutting
macro as ``Obstructed``: it takes a neighbour's halo as an obstruction. The
macro grids now have no halo. The row cut and tap halo of 2.16 um, which
keeps standard cells away from the macros, is set in the floorplan and is
not affected.

Straps of each supply now stand 9.18 um apart at 1.6 um wide. A macro's
supply bars span 8.2 um, so one strap of each supply overlaps them by at
least 0.5 um wherever the macro is placed.

.. list-table::
   :header-rows: 1

   * - Version
     - Result
   * - M8 and M9 straps over the whole core
     - PDN-0179, rails not connected
   * - M8 over macros, descriptor banks on the pin edge
     - PDN-0178 in the pockets
   * - macro grids with a 2.16 um halo
     - 7 macros without one supply (PSM-0069)
   * - macro grids without halo
     - ``All shapes on net VDD are connected``, the same for VSS

Not checked: IR drop (the power and drop checks of sign-off run on the
routed design) and the GDS rules of the via stacks. Only the M8 to M9 cuts
take the spacing (0.114 um) that the kit's rules are known to need.
