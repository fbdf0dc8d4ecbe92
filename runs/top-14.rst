top-14: fence rows, layer reserve, and the round trips in the RTL
================================================================

After top-08 global routing still overflowed by 11,773 tracks, now only on
the horizontal layers in the lowest 35 um of the strip, where the request and
far-response broadcasts run from buffer to buffer along the slice pins they
feed:

.. code-block:: text

   net6702 drv=rebuffer6702 (BUFx3) -> rebuffer6692/A, u_slice_6/host_req_data[333]
   net7511 drv=rebuffer7511 (BUFx3) -> u_slice_6/host_req_data[414], rebuffer7513/A

Fixes
-----

top-09 kept 15% of M4 to M7 for detailed routing instead of 30%, because
these layers carry no cell pins in the strip, and 30% of M2 and M3. On the
placement of top-08 that alone brought the overflow from 11,773 to about 820
tracks. top-14 lowered the fences to 12 to 52 um above the foot of the strip,
which leaves the broadcasts the lowest 12 um and puts the chains in the rows
just above them.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow (tracks)
     - WNS (ps)
     - SLVT
   * - top-09
     - reserve 30% on M2 and M3, 15% on M4 to M7
     - 998
     - -128.1
     - 41.9%
   * - top-12
     - SLVT recovery (top-12.rst)
     - 1,190
     - -131.0
     - 26.1%
   * - top-13
     - soft blockage over the lowest 4 um of the strip
     - 1,046
     - -215.9
     - 12.9%
   * - top-14
     - fences 12 to 52 um above the foot
     - 210
     - -167.6
     - 17.5%

top-13 was not kept. Two trials run outside make on two cores (an
incremental spreading of the placement after repair, and the fences of
top-14) gave 310 and 65 tracks at -210 and -213 ps. The same inputs placed
under make on four cores gave other results, so differences of some tens of ps
and a few hundred tracks between these runs are within the spread of the
placer.

The round trips
---------------

The worst paths of every run from top-07 on are not the strip's wires alone.
The response network gates each stage's select with ``!skid_valid``
(``select_allowed = enable & {SOURCES{!skid_valid}}`` in
``msc_response_network.sv``), so the path leaves the skid register at the
middle of the strip, runs out to slice 0 or 7, and comes back through four
merge stages to the output register, about 900 um in one cycle:

.. code-block:: text

   u_response_network.skid_valid$_DFF_P_/QN (SDFHx4)           54.0
   ... out to slice 0 ...
   u_response_merge_0/_0190_/Y (AO21x2)                        513.4
   u_response_merge_1/_0187_/Y (AO21x2)                        626.0
   u_response_merge_2/_0187_/Y (AO21x2)                        733.8
   u_response_merge_3/_0185_/Y (AO21x2)                        846.7
   u_response_network.output_response[179]$_DFF_P_/D           992.4   slack -217.6

The same select returns to the clock-gate enables of the output and skid
registers through ``take_any``, and the far merge gates all 128 data bits of a
stage with the slice's ``far_req_valid`` before the chain reaches the far
arbiter. No placement closes these. The enables would have to be registered
next to each stage, from ``enable_next`` and ``skid_valid_next``, for the
response path to cross the strip once, as the plan's budget of 458 ps
assumes. The RTL is not this flow's to change. Until it is, setup repair
spends its effort on these paths, which is also what drove the SLVT share of
top-09.
