Bench bandwidth: idle response cycles of the workload
=====================================================

The read-hit bandwidth goal asks for one 64-byte response on the host port in
every cycle, 76.8 GB/s at 1.2 GHz. The bench's ``workload`` run measures
76.70 GB/s with seed 1 (3,000 responses in 3,004 cycles) and 76.60 to 76.75
with seeds 1 to 20, on the frozen RTL of commit 228efb7 and the testbench of
commit 0a424f7. The goal stays open. Its cause lies in the top's response
network, and none of three changes to it reached the goal, so the RTL is
unchanged.

How the idle cycles were found
------------------------------

The testbench of commit 0a424f7 logs every idle cycle of the host response
port with ``+bandwidth_log`` (see the testbench guide, section Running). The
run offers one request a cycle, and ``host_req_ready`` never falls in the
window, so requests are accepted at exactly one a cycle. By Little's law the
requests outstanding then equal the mean response time in cycles, and every
idle cycle adds one to them for good. The log shows exactly that. Seed 1
starts at about 40 outstanding (the unloaded hit path), has 50 when the window
opens at response 500 and 54 when it closes at response 3,500, and steps up
by one at each of the window's four idle cycles. Each slice then uses 5 to 7
of its 8 host credits. The near credits are not the limit, because a near read
holds its credit for about 24 cycles and a slice issues one every 8 cycles,
which keeps 2 to 4 of the 8 in use.

::

  bandwidth: responses 0 to 249 in 302 cycles, 11 idle, 0 request stalls, 50 outstanding
  bandwidth: responses 1250 to 1499 in 252 cycles, 2 idle, 0 request stalls, 52 outstanding
  bandwidth: responses 2250 to 2499 in 251 cycles, 1 idle, 0 request stalls, 53 outstanding
  bandwidth: responses 2750 to 2999 in 251 cycles, 1 idle, 0 request stalls, 54 outstanding

The window therefore does not lie in the steady state, since its backlog
still grows. But the port idles while finished responses wait, which is not
a warm-up effect. In the idle cycle below, five slices hold a response
(slices just taken stay listed for two cycles, until their acknowledge has
arrived). In cycle 2084 no received valid was fresh, so the network enabled
every source to catch a new response. Two appeared together in each of the
next two cycles, and neither catch took anything. The last line gives the
near reads of one slice as command cycle, drawn latency and wait behind older
reads.

::

  bandwidth: cycle 2087 idle, window, response 1370, 50 outstanding, host_req_ready 1
  bandwidth:   finished 0,3,4,6,7, more waiting 0,1,2,4,5,6, loading 1,2,3,4,5,6,7, host credits used 6 6 7 6 5 5 6 6, near credits used 3 3 3 4 3 4 2 3
  bandwidth:   cycle 2084: finished 1,2,5,6, valid seen 0,1,2,5, enable 5, select 5, take 1, output 1 queue 0
  bandwidth:   cycle 2085: finished 2,4,5,6, valid seen 1,2,5,6, enable 0,1,3,4,6,7, select 4,6, take 0, output 1 queue 0
  bandwidth:   cycle 2086: finished 3,4,5,6,7, valid seen 2,4,5,6, enable 0,1,2,3,7, select 3,7, take 0, output 1 queue 0
  bandwidth:   near reads of slice 3 in the last 40 cycles (cycle:latency+wait): 2053:19+0 2054:13+9 2061:17+2 2069:15+0 2077:17 2085:15

Cause
-----

The acknowledge loop allows one take from a slice every three cycles, but
that is not the limit under load. A slice that holds further responses
reloads its response register in the sixth cycle after a take (the
acknowledge register, then four beats from the line buffer), the network
sees the new valid one cycle later and its grant takes it one cycle after
that. A grant thus serves a busy slice once every eight cycles, the rate each
slice needs, with nothing to spare. Only a catch is faster, and it takes
nothing when two responses appear in one cycle. Whenever the grant rotation
runs out of fresh valids, the port loses one or two cycles, and the lost
cycles become rare only as the backlog deepens.

They do not stop. Runs of 40,000 reads on seeds 1 to 20 and of 380,000 reads
on seeds 3 and 17 (``+workload_reads=N``, window in the middle) give the idle
cycles below. The backlog levels off at 54 to 61 outstanding, where the host
credits of single slices bind (24 request stalls in the run of seed 17), and
the last idle cycles came at responses 270,756 (seed 3) and 360,875 (seed 17).
The middle window of the seed 17 run measures 76.77 GB/s.

.. list-table::
   :header-rows: 1

   * - Responses
     - Idle cycles, 20 seeds
     - Idle cycles per 3,000 responses
   * - 0 to 499
     - 229
     - 68.7
   * - 500 to 3,499 (the window)
     - 92
     - 4.6
   * - 3,500 to 3,999
     - 5
     - 1.5
   * - 4,000 to 9,999
     - 27
     - 0.68
   * - 10,000 to 39,999
     - 11
     - 0.055
   * - 100,000 to 379,999 (seeds 3 and 17)
     - 21
     - 0.11

Moving the window later would therefore not meet the goal for every seed.
The middle windows of the 40,000-read runs (from response 18,500) all measure
76.80 GB/s, but that of the 380,000-read run of seed 17 (from response
188,500) measures 76.77.

Changes tried
-------------

Each change touched only the enable decision of the response network, which
is made from registered state and so keeps the centre's timing paths.

1. Reload. Where no received valid is fresh, enable alone the slice taken
   five cycles before, instead of every source, so a busy slice is taken in
   the sixth cycle after its last take.
2. Reload with a catch. As 1, with every slice that shows no valid and was
   not taken in the last five cycles also enabled. In a run of reads this
   enables the same slices that hold a response as the frozen RTL does, and
   it gave the same idle cycles in every run.
3. Reload where it paid off. As 1, but only for a slice whose valid was back
   in the sixth cycle after its previous take, and a catch of every source
   otherwise.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``hit_gbps``, seed 1
     - Seeds 1 to 20
     - Window idle cycles, 20 seeds of 40,000 reads
     - Idle cycles past response 10,000
     - Outstanding at the end
   * - frozen (228efb7)
     - 76.70
     - 76.60 to 76.75
     - 92
     - 11
     - 54 to 60
   * - change 1
     - 76.70
     - 76.67 to 76.77
     - 44
     - 20
     - 47 to 50
   * - change 2
     - 76.70
     - not run
     - 92
     - 11
     - 54 to 60
   * - change 3
     - 76.75
     - 76.67 to 76.80
     - 49
     - 28
     - 48 to 52

Changes 1 and 3 halve the idle cycles of the window, but a reload that finds
its slice empty is lost in turn. The backlog they leave is shallower, so past
response 10,000 they idle more often than the frozen RTL. No
change reaches 76.8 GB/s on seed 1, so none was kept, and the hand-off
layouts still match the RTL. A cure most likely needs a slice that offers its
next response sooner after a take, through a second response register or an
acknowledge used without its register. That changes the signed-off slice and
was not tried.

Checks
------

The bench of commit 0a424f7 passes all twelve runs of ``make bench`` (36.9 s
on one core) with the frozen RTL, with ``hit_cmd_cycles`` 7,
``fill_rsp_cycles`` 9, ``mbist_cycles`` 5,160 and ``hit_gbps`` 76.70 as
before. The random run passes seeds 1 to 30 in the bench's simulator and in
the four-state sweep (``make random-seeds``). Without ``+bandwidth_log`` the
workload gives the same cycle counts as before the log was added.

The sign-off command's design and bench checks pass with the new testbench
files (one core, 144 s with its own build, ``bench_hit_gbps`` 76.7). Its file
list leaves out the probes, so it never runs the log.

Not checked: the sign-off command's coverage and mutant checks with the new
testbench files, and synthesis or timing of the three changes, none of which
was kept.
