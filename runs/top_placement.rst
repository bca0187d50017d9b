Top: placement in 12-um channels
================================

Runs: ``make ctr_pool-a-place`` at commits ``587d194`` (first floorplan) and
``6d68e7d`` (channels within the limit), with the placed partitions' views.

First floorplan
---------------

The first top floorplan kept a die of about 370 x 190 um after the banks came
out at 93 um instead of 111, and gave the width they freed to the spine and
the column channel, which became 29.376 um wide, past the 12-um limit.
Placement there gave WNS -8.6 ps after detailed placement, with every failing
path a 300-um scan wire from the north pins to banks 1 and 3. Placement guides
for the merge, head, skid and crossbar groups made the placer diverge in
every form tried (``GPL-0305``) or overfill a guide (``GPL-0301``), so the top
is placed without guides.

Channels within the limit
-------------------------

The die is now 317.952 x 192.240 um, with 10.368-um vertical channels and a
10.800-um row channel (the widest steps on the site, track and row grids
under 12 um). ``scripts/check_floorplan.tcl`` on the placed database::

    PASS  channels/width: 6 facing pairs, widest 10.800 um, limit 12.0
    INFO  segment u_bank0-u_index: 52.5% of 907 um2
    INFO  segment u_bank2-u_index: 53.8% of 907 um2
    PASS  channels/budget: worst segment 53.8%, limit 60%

Timing at SS with ideal clocks::

    timing after global placement: slow corner WNS -689.4 ps, TNS -356222.8 ps
    timing after repair: slow corner WNS -61.3 ps, TNS -260.1 ps
    timing after detailed placement: slow corner WNS -109.0 ps, TNS -3837.1 ps

198 endpoints fail. The worst run from the skid queue's ``empty`` flag,
which selects between the skid head and the merge register for all 280 bits
that load the head register, through a chain of eleven wire buffers to the
head's next-state logic (``u_sched.u_head.entry[76]``, -109 ps), then the
head's own count and sent-bit logic, the scan wires to banks 1 and 3
(-59 ps), and bits of the response word of the APB handshake. Legalization
lost 48 ps, because the channels are full and cells spill into the die-edge
margins (93.5% of the die is partitions and cells).

This misses the trial target of -50 ps. The causes are in the RTL and the
floorplan together: the head's load select is one flop driving 280 mux
selects spread over two channels, and the top's 3,063 um² of cells (5,087
flops, 3,216 of them skid storage) fill channels that the smaller banks made
short. Next steps: replicate the skid's empty and head-leave flags beside
each group of head bits, register the head's load select a cycle early, and
give the top's logic the die-edge strips north and south of the banks.
