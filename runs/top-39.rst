top-39: the strip registered at the middle of each half
=======================================================

Routed with wire values measured on the strip (top-29), the RTL of top-29
missed by about 300 ps at placement (top-30): the response chain, the
request broadcast, the far chains and the MBIST controls each crossed half
the strip in one cycle. The RTL now registers each of them once in the
middle of its half (relay registers in both chains, one copy per half of
the request payload, far-response data and MBIST controls, and a per-slice
request valid register). Hit latency rose from 6 to 7 cycles and fill
latency from 8 to 9, against limits of 8 and 10.

Three placement problems followed, each seen in a run and fixed before this
one:

* a single core reset register at the west edge fed receive registers beside
  the slices (-420 ps, top-32); each half now has its own reset copy, and the
  registers that only sample slice outputs have no reset;
* placed for routes, the registers that take the slices' valids drifted
  toward the slices, so the next enables crossed the strip twice in one
  cycle (-373 ps, top-34; -263 ps, top-37); 85 decision registers are now
  pinned at the centre of the strip through global placement (top-38);
  placing for timing (top-36) and fencing all 5,156 centre registers
  (top-35) did worse;
* the slices' ready and idle flags ANDed before one register at the centre
  missed by 227 ps (top-38); they are taken beside each slice again, and only
  their AND crosses, into a second register.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold (ps)
     - Cells
   * - Placement, calibrated wires, ideal clocks
     - -141.6
     - +6.4
     - 48,967
   * - Clock tree
     - -283.1
     - +10.0
     - 55,937
   * - Routed, before the routed clock repair
     - -218.1
     - -138.7
     - 55,937
   * - Routed, after it
     - -28.9
     - -58.1
     - 55,937
   * - ECO and final
     - -21.0
     - -51.5 (SS), -43.1 (FF)
     - 61,524

.. code-block:: text

   Startpoint: near_rd_data[901] (input port clocked by clk)
   Endpoint: u_slice_7 (rising edge-triggered flip-flop clocked by clk)
                                -51.5   slack (VIOLATED)

What is left at the layout tool's own final report is hold on the
near-memory feedthroughs into slice 7, whose registers are clocked well
after the top's mean (skew 154.6 ps after the routed repair), against a
minimum input delay of 0, and about 21 ps of setup. The feedthrough buffers
are kept as they are (dont-touch), so the ECO did not repair them. The tree
stage reads far worse than routing on the calibrated wire values, which
suggests that the calibration (0.38 fF/um) now overstates the strip's
wires; it was not measured again. The sign-off run of this layout is
recorded as top-40.

Sign-off of this layout (top-40)
--------------------------------

The sign-off command times every path of the strip as met. What misses is
the near-memory feedthrough alone:

.. code-block:: text

   fail setup/func/SS: -0.019019 ns, near_rd_data[826] to u_slice_6/near_rd_data[58]; 579 of 23393 endpoints miss
   fail hold/func/SS: -0.054291 ns, near_rd_data[901] to u_slice_7/near_rd_data[5]; 242 of 23382 endpoints miss
   fail hold/func/FF: -0.044071 ns, near_rd_data[901] to u_slice_7/near_rd_data[5]; 268 of 23382 endpoints miss

DRC on 475 of the die's 2,375 windows, LVS, crossings, grid, power,
electrical, corners, bench and coverage pass. The gate-level runs stopped at
time 0 on the slice's new evictor assertion, which fired on random start
states before the first reset; the assertion was changed afterwards and those
runs were not repeated. The placement check stopped inside the tool's legality
check, which fails on the gap in the rows over the slices, twice. The IR drop
and routing checks had not finished when this record was written; the full
log excerpt is ``runs/excerpts/top-40-signoff.txt``.
