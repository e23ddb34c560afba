Ready mark at a swap, receive FIFO after a stop, ring under RING_RST_N
======================================================================

Three defects of the frozen RTL, each shown by a test written from the
specification before the RTL was changed. The tests ran on the RTL of commit
a3a2214 (before) and on commit e787a24, which merges them with the RTL of
commit 2113662 (after).

Ready mark in the swap cycle
----------------------------

``make unit-sim-mf`` drives eq_mf at its ports cycle by cycle, with a first
ready mark long before a field sync and a second one around the swap (a
``ctl_shadow_ready`` pulse in chip slot 10 or 11 of F(n_fs) or slot 0 of
F(n_fs) + 1, or an MF_STATUS write acknowledged in slot 0, 1 or 2 of
F(n_fs) + 1), with and without bubbles. Before, 8 of 42 cases failed: a pulse
in slot 11 or a write acknowledged in slot 1 reached the bank state in
partition slot 11, the cycle of the swap, whose branch cleared SHADOW_PENDING
with priority. MF_STATUS read 0x3 after the swap instead of 0x7, and the next
field sync did not swap. The swap branch now takes SHADOW_PENDING from the
mark of its own cycle. After, 42 of 42 pass.

Receive FIFO after an RX_CLK stop
---------------------------------

The chip bench's rxstop run now follows its lossless count with bursts at
20 MSym/s, a 20 us stop of RX_CLK, a STATUS write of 0x300 and a restart at
10.762 MSym/s, and checks that 40 samples later RX_OVERFLOW and ALARM are
clear and every sample gave a soft symbol. Before, bursts of 81 to 83 samples
(which overflow) and of 12 to 16 samples (which stop within one entry of
full) each lost the first sample after the restart::

    39 soft symbols for 40 samples, STATUS 0x031e

The write side judged the FIFO full against the read pointer synchronized on
RX_CLK, which after a stop still held its value from before the stop. RX_CLK
now writes every pair into a four-entry ring and takes nothing from the core
side, and the core side moves each pair into the 8-entry FIFO and drops it
only when the FIFO is full. After, the run passes.

Ring under RING_RST_N
---------------------

``make unit-sim-ring`` runs three copies of eq_clkrst and eq_ring in Icarus,
with RING_RST_N 0.3 ns before (copy 0) and after (copies 1 and 2) each of the
12 core edges after a write's RING_FS edge. Copy 2 takes, for every split
pattern, copy 0's value of each register on which copies 0 and 1 differ, and
then every copy must answer an ID read and a write and read-back of MU, and
write nothing else.

.. table::

   ================ ======================================================== ================
   commit           result                                                   runs failed
   ================ ======================================================== ================
   a3a2214          split request_seen and decode, or request_seen and       26 of 61
                    ack_toggle: no answer until RST_N (20); partly loaded
                    writes of MU or FF_I[0] (6)
   d5b94fb          a write of MU with 0x0000 from command registers cleared 4 of 76
                    by RING_RST_N while the core side took them
   e787a24          passes                                                   0 of 48
   ================ ======================================================== ================

At a3a2214 the ring reset cleared core_ready and request_delay at once,
while registers reset by RST_N alone sampled terms of them on the same edge.
Commit d5b94fb takes the ring reset into the core side only as a synchronous
clear, and commit 2113662 keeps the ring's command registers through
RING_RST_N, since the core side may be taking them in the cycle in which it
falls. The list of split registers at e787a24 holds only the first stages of
the two synchronizers, which is where the reset now meets the core clock.

Not run here: gate-level simulation of either unit with delays, and any
check of the reset assertion paths beyond the maximum delay on RING_RST_N.
