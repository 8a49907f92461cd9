--- a/tests/README.rst
+++ b/tests/README.rst
@@ -58,8 +58,11 @@
      - An APB reset in mid-traffic and one while a commit waits for its frame. The registers return
        to their defaults, the engine runs on with its shadow copy, the waiting commit is withdrawn,
        ``pready`` stays low during the reset and its synchroniser cycles, an access starts in the
-       first cycle after the reset, and a later commit still completes. The trace interval is two
-       frames, so a wrongly loaded configuration shows in the traces.
+       first cycle after the reset, and a later commit still completes. The access held through
+       each reset is a write and the one after it a read, both to 0x03C above ``PARAMS``, so an
+       error response given before ``pready`` would show. The read must wait at least one cycle
+       and end with ``pslverr``. The trace interval is two frames, so a wrongly loaded
+       configuration shows in the traces.
    * - ``commit``
      - The register map (identity, reserved addresses, read-only registers, ``pstrb``, ignored
        address bits, field widths), refused commits (``HIST_FRAMES`` of 4 and ``TRACE_FRAMES`` of 0),
@@ -84,9 +87,10 @@
        drain end that the testbench checks, and a beat offered must stay unchanged until taken.
        Last, a swap waits for 13 frames with ``hist_ready`` low, and from the frame before it
        ``HIST_OVERRUN`` is cleared by 230 back-to-back writes, with ``IRQ_ENABLE`` on that bit alone.
-       A new event of that kind comes at most once a frame, so ``irq`` must fall at every clear that
-       finds it high. The run fails unless some clears met the cycle in which ``irq`` rose (the event
-       wins) and some the cycle after it.
+       A new event of that kind comes at most once a frame, so the bit must fall at every clear that
+       finds it set. ``irq`` shows the bit as the clear found it one edge after the clear, and as the
+       clear left it one edge later. The run fails unless some clears met the cycle in which the bit
+       was set (the event wins) and some the cycle after it.
    * - ``readout_gaps``
      - The random input gaps of ``gaps`` with random ``hist_ready`` (probability 0.6), held low for
        half a frame three times in each of three drains. The ten-frame window leaves every drain more
@@ -179,7 +183,31 @@
 after a step, ``trace_start`` marks pair 0 of each dump, all beats leave the same number of steps
 after their pairs, ``hist_valid``, ``hist_data`` and ``hist_last`` hold until the beat is taken,
 ``hist_last`` marks the last beat of each drain, ``pready`` stays low while the register block is in
-reset, and ``irq`` stays low where no enabled event is expected.
+reset, ``pslverr`` is low in every access phase in which ``pready`` is low, and ``irq`` stays low
+where no enabled event is expected.
+
+``irq`` comes from a ``pclk`` flip-flop, so the value it holds after a rising edge of ``pclk`` is the
+OR of the ``STATUS[11:8]`` flags and their enables as they stood before that edge. Every run follows
+the accesses at the ports and checks ``irq`` after every edge against what they show. A ``STATUS``
+read gives the flags before the edge that ends it, so ``irq`` after that edge must equal the OR of
+the read flags and the enables. The enables are taken from the writes to ``IRQ_ENABLE`` and compared
+at every read of it. Flags are set only by events and fall only by a clear or an APB reset. A flag
+read as set and enabled must therefore keep ``irq`` high up to the edge of its clear or of its
+enable's clear, and ``irq`` can fall after the next edge at the earliest. After an edge at which
+every enable is 0, ``irq`` must be low. An edge after which ``irq`` is high with no enabled flag
+known to be set is kept until the next ``STATUS`` read, and fails if that read shows the enabled
+flags at 0 with no clear of them in between. A clear followed by a read of 0 must thus take ``irq``
+low exactly one edge after the clear. Wherever a run expects ``irq`` high (the ``irq`` checks of
+``commit``, ``core_reset``, ``backpressure`` and ``start_error``, and ``DRAIN_DONE`` after the
+traffic of the APB resets in ``commit_reset``), ``IRQ_ENABLE`` is written 0 and then restored.
+``irq`` must be 1 after the edge of the first write and 0 after the next one, then 0 after the edge
+of the second write and 1 after the next one. ``irq`` must change only at a rising edge of ``pclk``,
+also in an APB reset. These checks pause from an edge at which ``presetn`` is low until three edges
+after it rises. Each run prints how many ``STATUS`` reads and how many cycles with an enabled flag
+read as set were checked, and fails if no read was.
+
+``ID`` must read 0x53504502, the identity of version 2. The run files of the patched copy hold that
+value, and its testbench reads them from the copy in the build folder.
 
 A run is split into segments at each core reset and resync. Within a segment the beats must arrive
 in order and match the model. The beats in flight when a segment is cut may be lost, so only those
@@ -208,8 +236,11 @@
 in ``commit`` a restart that missed its new scale would show in 5 beats of the last dump only. Two
 events of one kind within one handshake are not timed on purpose, and the interface gives no cycle in
 which an event sets its bit, so a status bit that is set one or two ``pclk`` cycles late goes
-unnoticed. A bit that stays set through a clear after it has risen is looked for only on
-``HIST_OVERRUN``, in ``backpressure``. How many ``HIST_OVERRUN`` events a long wait
+unnoticed. For the same reason ``irq`` is timed exactly against reads, clears and enable writes, but
+after an event only as closely as the ``STATUS`` reads around it. Where a flag was read as 0 and then
+as 1, ``irq`` may rise at any edge between the two reads, which is one of two edges in a poll. A bit
+that stays set through a clear after it has risen is looked for only on ``HIST_OVERRUN``, in
+``backpressure``. How many ``HIST_OVERRUN`` events a long wait
 raises is not checked, only the sticky bit. The start that must come before a reload is compared
 with the reload as seen on ``STATUS``, which follows the load by the acknowledge's crossing. A commit
 that the core loaded before a core reset, whose acknowledge the register block had not yet seen, is
