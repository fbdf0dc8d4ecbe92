top-26: merge-stage selects registered beside their slices
==========================================================

Runs top-07 to top-25 had the same worst path at placement, 130 to 220 ps
short: the skid register at the centre of the strip gated every merge
stage's select, so the path ran out to slice 0 or 7 and back through four
merge stages in one cycle (top-14). The RTL now gives each response and
far-request merge stage an enable or owner register of its own, loaded one
cycle ahead from the centre, so a response crosses half the strip once.

.. code-block:: text

   Startpoint: u_slice_7 (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_response_network.after[7]$_DFFE_PP_     slack -72.0 (VIOLATED)
   Startpoint: u_host_port.main_request[312]$_DFF_P_
   Endpoint: u_slice_0                                  slack -64.7 (VIOLATED)

.. list-table::
   :header-rows: 1

   * - Run
     - WNS at placement (ps)
     - TNS (ps)
     - SLVT
     - Global-route overflow (tracks)
   * - top-14
     - -167.6
     - -137,151
     - 17.5%
     - 210
   * - top-26
     - -72.0
     - -33,514
     - 15.3%
     - 109

The worst paths are now the strip crossings themselves, from slices 0 and 7
to the output register at the centre and from the broadcast register into
slice 0. They are still 72 ps short, against the goal of about 42 ps at
placement. The run was made with ``make place-top`` into a separate build
folder, so top-25 remains the routed hand-off layout; it was not taken
through the clock tree or routing.
