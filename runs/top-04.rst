top-04: reset paths to the handshake outputs, and the early sign-off
===================================================================

In top-01 the worst setup path of the top ran from ``rst_n`` to
``far_req_valid``, 18.8 ps short:

.. code-block:: text

   rst_n (in)                            8.2
   ... 9 buffers ...                   220.3
   _21532_/Y (NOR2x2_ASAP7_75t_SL)     451.2
   far_req_valid (out)                 451.8   required 433.0   slack -18.8

Cause
-----

The RTL holds the four handshake outputs low from the moment ``rst_n`` falls,
through the clear of the core reset synchronizer. The constraints bounded
``rst_n`` to one core period at every register, but left its path to the
output ports as an ordinary clocked path from an input delay of 0 to an output
delay of 375 ps. The same holds for ``presetn`` and ``apb_pready``, which was
already bounded.

Fix
---

The constraints now bound ``rst_n`` to the handshake outputs with their port
budget plus one core period (1163 ps to the host pair, 1208 ps to the
far-memory pair), like ``presetn`` to ``apb_pready``, and the bound of the
asynchronous inputs names edge-triggered registers only, so that the scan
lock-up latch is no endpoint of it. The worst path is now a far-memory output,
and setup meets on the top's own paths:

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - Worst endpoint
   * - top-01
     - -18.8
     - ``far_req_valid``, from ``rst_n``
   * - top-04
     - 29.0
     - ``far_req_data[26]``, from the far arbiter's read pointer

top-03 reread the constraints after stitching, while they were being changed,
so its figures are not listed here.

Early sign-off
--------------

The early sign-off on the synthesized netlist passes lock, exceptions and
constrained, and fails sdc on items that the locked limits decide:

.. code-block:: text

   fail driver/func: apb_paddr[10], ... : no set_driving_cell for both edges, min and max
   fail load/func: apb_prdata[0], ... : no [[timing.port]] gives load_ff (the SDC has 0)
   fail input_delay/shift: scan_in[0], ... : no [[timing.port]] gives input_ns (the SDC has [0, 4] ns as written at SS)
   fail output_delay/shift: scan_out[0], ... : no [[timing.port]] gives output_ns (the SDC has [0, 4] ns as written at SS)

With a driving cell and a load in the constraints the check asks for a driver
and a load in the limits instead, which give none. The scan ports have no
budget in shift. Both need entries in the top's limits. The functional ports
in shift and the MBIST status pins were held to missing budgets as well, and
are now bounded with a maximum delay instead, which the check accepts.

Hold is -5.2 ps at the fast corner, on input ports with a minimum delay of 0,
before any clock tree or hold repair. Paths into and out of the slices are not
timed, because no slice timing view exists yet.
