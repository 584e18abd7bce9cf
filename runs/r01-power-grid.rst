r01: power grid with M8 straps over the rows
=============================================

The first grid had M1 and M2 rails, M8 straps across the whole core and M9 straps, with the rails joined to
M9 by via stacks. It was built on a stand-in top with the tile's ports and its 22 macros in their final
places, before the RTL was complete. The grid generator stopped with channels that it could not repair::

    [WARNING PDN-0178] Remaining channel (2.1600, 3.5010) - (206.1720, 4.8690) on M2 for nets: VDD, VSS
    [WARNING PDN-0178] Remaining channel (2.1600, 6.4710) - (206.1720, 7.8390) on M2 for nets: VDD, VSS
    [ERROR PDN-0179] Unable to repair all channels.

Each remaining channel is a band about 1.4 um high centred on an M8 strap. A rail stack passes M8 on its
way to M9 and needs its M8 pad to keep its spacing from the strap, so no stack can be built under a strap or
beside it. The rails in that band have no via at all, because they run parallel to the strap for their whole
length. The same grid without the M8 straps built cleanly, and narrower M8 straps centred on rails of their
own net did not help.

The M8 straps now run only over the SRAMs, in a macro grid, where there are no rails. The M9 straps are
0.4 um wide, under the 0.5 um at which the wide-metal spacing applies, so that the stacks beside them keep
the narrow rule. The SRAMs' M4 supply pins join the M9 straps by stacks of their own.

=====================================  ==============  ==============
grid                                   channels left   check_power_grid
=====================================  ==============  ==============
M8 straps at 5.4 um over the core      282             not reached
M8 straps at 10.8 um over the core     140             not reached
M8 straps over the SRAMs only          0               VDD and VSS connected
=====================================  ==============  ==============

Not checked yet: the static IR drop of this grid (sign-off's ``ir`` check, after routing) and the via rules
of the stacks in the GDS.
