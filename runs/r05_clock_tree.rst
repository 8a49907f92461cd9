R05 SRAM clock pins on the register tree
========================================

The SRAM clock pins were taken off the clock before the tree was built and each was then joined to
the nearest leaf net of ``clk_core``. The SRAMs came out clocked late against the registers' mean
arrival (placement parasitics, own clock check):

.. code-block:: text

   SRAM clock pins  slow +96.4 to +127.3 ps   fast +78.4 to +99.2 ps
   hold repair after the tree: 3,389 endpoints, WNS -85.5 ps at u_state_bank1.u_macro/wd_in[18]
   10,537 hold buffers, utilisation 55.4 -> 57.5 %

The clock pin is 25 fF at the head of its channel, about 84 um from the logic. Hung on a leaf net, that
wire and pin loaded a buffer sized for some 30 flip-flops (85 ps on one buffer at 122 ps slew), and
the 50 ps hold time of every write-data pin then had to be made up with buffers.

One buffer at the channel mouth still left the SRAMs 69 to 81 ps late, because the 90 um wire with its
load is about 55 ps by itself. One buffer beside the pin balanced the SRAMs but loaded the tree net
with the long wire and moved a port register to +60 ps. The fix (``flow/cts_repair.tcl``) gives each
SRAM two buffers, one at the channel mouth on the nearest tree net and one beside the pin, with the
long wire between them. The net and the pin buffer's size are chosen by the arrival at both corners.
A 20 ps lead for the SRAMs was tried and dropped, since it saved only 5% of the hold buffers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Leaf nets
     - Two buffers an SRAM
   * - SRAM clock pins, slow, from the mean
     - +96 to +127 ps
     - -2.5 to +12.2 ps
   * - SRAM clock pins, fast, from the mean
     - +78 to +99 ps
     - +5.2 to +14.9 ps
   * - hold buffers after the tree
     - 10,537
     - 2,264
   * - setup WNS after the tree's repair
     - +0.2 ps
     - +16.1 ps
   * - utilisation after the tree
     - 57.5 %
     - 55.7 %

On the rebuild for the RTL of commit dafef73 a step-enable register sat +32.8 ps from the mean at SS,
behind about 130 ps of small buffers, because the tree builder spends skew on data paths unless it is
bounded. The tree is now built with a 30 ps skew bound, and the port registers lie within +19.1 ps
(SS) and +16.5 ps (FF) of the mean on the final parasitics.
