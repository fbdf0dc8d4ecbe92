slice-31: the slice laid out again with the mended RTL
=====================================================

The slice RTL was mended for three faults: a write refused at its lookup
while ``cfg_enable`` was 0 kept the write-data staging register (a partial
write hung the block, a full-line write moved its beats into a line that a
read then returned), the in-flight entries shared far reads, evictors and
retirement in a fixed order (a higher entry's fill could wait without
bound), and the collars' sticky fail bits survived ``rst_n``. The mends add
turn masks to the in-flight table and the far builder, 29 flip-flops in all.

Two flow changes followed. The floorplan sized the core from the netlist at
54% utilization, and the mended netlist's 1.2% more cell area widened the
slice from 108.702 to 109.89 um, past the frozen outline that the top and
both die-area goals are built on. The floorplan now keeps the frozen 1993
sites (54.6% at the floorplan). That widened run also left two end-of-line
violations on M5 at a line-buffer pin, and the ECO stage now reroutes every
net that the router's report names. On the frozen outline the route was
clean and the new step had nothing to do. The 6,404 flip-flops made four
scan chains of 1,601 against the plan's 1,600; the ceiling is now 1,625 a
chain, which keeps every top chain within 253 + 1,625 = 1,878 of the 2,000
allowed.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WC (ps)
     - Hold BC (ps)
     - Cells
     - Cell area (um2)
     - Router violations
   * - slice-27 (RTL of the freeze, the earlier hand-off)
     - +24.4
     - +8.2
     - 34,572
     - 5,125.0
     - 0
   * - slice-31 (mended RTL, flow of commit 385c9fa)
     - +17.5
     - +6.2
     - 35,305
     - 5,185.9
     - 0
   * - slice-33 (slice-31's flow with the macro clock buffers on rail feeds)
     - +29.2
     - +6.1
     - not recorded
     - not recorded
     - 0

The figures are the layout flow's own at the end of the final stage.

Sign-off (run slice-32)
-----------------------

The whole sign-off of slice-31 with ``--record`` passed 27 checks and failed
one, static IR drop on VSS (``runs/excerpts/slice-32-signoff.txt``)::

   FAIL  ir           1 of 2 items passed, 1314 s
           fail drop/VSS: 0.82443 % (at most 0.75), 5.77 mV at macro_clkbuf6105 (42.444, 42.12)

Slack passed in every mode and corner (setup +28.1 ps, hold +6.1 ps), and
so did DRC, LVS, equivalence, the gate-level runs and the mutants.

The VSS rail at y = 42.12 um west of the line buffers ends 2 um short of the
macro, at the edge of its keep-out, and the grid's next VSS strap stands
inside the keep-out, so it gets no via. The rail's last 5.3 um hang from the
via stack at x = 38.64. The clock tree step had put the line buffer's clock
buffer (BUFx12, 37 uW against a mean of 1.7 uW a cell) beside its leaf on
that stretch, and its current gave 4.4 mV of the 5.77 mV. The clock tree step
now centres each macro clock buffer on the VSS rail feed nearest its leaf.
Run slice-33, the slice rebuilt from the clock tree with that rule, passed
the IR check alone: VDD 0.525% and VSS 0.519%, the worst points now the
line-buffer macros' own pins. Only the IR check was run on slice-33.

The top of run top-75 was built on slice-31's views, so slice-31 stays the
slice of this layout pass, and its IR item is open. The rule is in the flow
on main, so the next build of the slice is slice-33's.
