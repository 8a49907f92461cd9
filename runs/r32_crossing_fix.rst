R32 Release 1.5: crossing fix by metal alone
============================================

Version 2 has two faults in its crossings. A status event that comes while its handshake's
acknowledge is up in ``clk_core`` was dropped, so a start error just after a ``STATUS``
write-1-to-clear was lost (``START_ERROR`` 0, ``START_ERRORS`` 0, ``irq`` low). A core reset set the
core's reset state and its reload wait at one edge, they crossed through two synchronisers, and the
register block combined them as ``reload_wait_p & ~core_reset_p``, so a wait that arrived one ``pclk``
cycle first started the reload inside the reset (``COMMIT_BUSY`` 1 and a configuration write refused
in the reset). The search for the same pattern found one more pair: ``LOCKED`` and ``CORE_RESET``,
which a core reset changes at one edge and which ``STATUS`` reads together, so one read could show
the engine locked in reset. The fix is a patch on version 2's RTL (``fix/rtl.patch``) and a change
list on the base's routed database (``fix/changes.txt``), commits 9e4a467 to 187f0ca, run in the
working build on 8 threads.

The other pairs that one edge changes and that cross apart were read in the RTL and left, since
nothing combines them without a fixed order:

- ``presetn`` withdraws the commit request one ``pclk`` cycle before the configuration returns to its
  defaults, and the core sees the withdrawal within three ``clk_core`` cycles, so it loads all of a
  commit or none of it.
- The three event bits have a handshake and a flag each. ``irq`` is their OR, which rises in either
  order.
- A core reset clears the commit acknowledge and sets the held reset at one edge. The register block
  uses the acknowledge only in its handshake, and with the fix the reload wait arrives only inside
  ``CORE_RESET``.
- In ``clk_core`` the APB reset clears the requests and pending events for as long as it is up, and
  the register block holds the request synchroniser in its own reset, so an acknowledge that falls
  first raises nothing.
- A ``RESYNC`` commit clears ``LOCKED`` one ``clk_core`` edge after the acknowledge rises, and
  ``COMMIT_BUSY`` falls only after the acknowledge's round trip, so ``LOCKED`` reads 0 by then.

First form and what failed
--------------------------

The first form sent the wait one ``clk_core`` cycle after the held core reset cleared. Its change
list took 18 spares and routed 39 nets again with no router or antenna violation, and three checks
then failed:

- sign-off's crossing check: ``u_control.reload_wait: matches no crossing that an earlier entry has
  not taken``. The common crossing list named that register for every release, and the fix launches
  the wait from a spare flip-flop. The entry moved to an include of releases 1.0 to 1.4, and the
  fix's configuration names its own.
- sign-off's equivalence: ``1 of 8031 registers' next states differ from the synthesised netlist:
  u_control.reload_wait``. The change list had moved the input of the inverter ``_085541_`` to the
  new register, and that inverter also fed the hold term of ``reload_wait`` itself. The synchroniser
  now takes a spare ``INVx2`` of its own.
- the crossing simulation: 15 of 52 runs failed, the ``commit_reset`` run among them with ``the
  handshake ended during the reset, but no reload followed``. With the wait sent after the clear,
  ``CORE_RESET`` could fall one ``pclk`` cycle before the wait arrived, and a read in that cycle
  showed neither ``CORE_RESET`` nor ``COMMIT_BUSY``. The directed ``measure`` run on the first form
  counted it in 42 of 520 phases, and a commit written then took the reload's place.

Second form
-----------

The wait register now rises only once the register block's sighting of the reset has come back
(``core_reset_seen``), and the held reset clears only once the wait is sent. The wait goes at the
third ``clk_core`` edge after ``rst_core_n`` rises, the held reset clears at the fourth, and the wait
reaches ``pclk`` while ``CORE_RESET`` still reads 1. The change list (commit aca3f56) takes 22 spares
in six tiles: the pending event registers of tiles 10,2 10,3 and 11,2, the wait register of tile
9,4 with six gates of tile 9,3, and an ``OR2x2`` of tile 9,2 for ``LOCKED``::

    spare_eco: 69 connections, spares taken into use: spare_10_2_AND2x2_0 ... spare_9_4_SDFHx1_0
    spare_eco: 45 nets to route again
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

``scripts/route_changes.py`` finds 45 nets changed, on M1 to M7. ``make fix-checks`` passed all
eight of the fix's own checks: scan shift, reset simulation of RTL and netlist, 52 of 52 crossing
runs, clock, cell, pin, driver and floorplan checks (the floorplan check without the rule that every
spare is unused). The record run (``signoff run signoff/tignish_spe_fix.toml --record``, commit
149dd84) gave::

    SIGNOFF PASS tignish_spe_fix: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (R29)
     - Fix (record run)
   * - setup, SS, ``func``
     - +25.1 ps
     - +25.1 ps
   * - hold, FF
     - +13.5 ps
     - +13.5 ps
   * - ``shift`` setup, SS
     - +978.6 ps
     - +978.6 ps
   * - power, TT, workload
     - 67.48 mW
     - 67.48 mW
   * - static IR drop
     - 1.12% (7.8 mV)
     - 1.12% (7.8 mV)
   * - port-register skew
     - 17.4 ps
     - 17.3 ps
   * - cells added, removed, moved, resized against the base
     - none
     - 0, 0, 0, 0; 45 nets routed again
   * - synthesis cells
     - 44,901
     - 44,960
   * - wire length
     - 512,504 um
     - 512,888 um
   * - timed endpoints
     - 35,564
     - 35,572

The fix's own paths keep ample slack. A timer session on the fix's final database with sign-off's SS
parasitics, not kept in the project, gave 410 to 507 ps of setup slack at the D pins of the four
spare flip-flops and 514 to 539 ps at the three request registers and the held reset.

Directed runs
-------------

``make directed-sim`` runs the directed handshake runs on the fixed RTL at the 13 crossing
clockings, and ``make directed-cases`` runs the tests of the two faults and the old merge rule on
version 2's RTL, where each must fail for its own cause (commits c203284 and 3809bb0)::

    directed-sim: 0 of 78 runs failed
    directed-cases: 0 of 10 cases missed

On version 2 the ``clear`` run lost the start error after the clear in 16 of 16 trials at every
clocking, ``reset_order`` started a reload inside the reset in the pass that holds
``u_core_reset_sync``'s first stage one edge (STATUS 0x3, ``pslverr`` 1, ``TRACE_FRAMES`` 1), and
``locked_reset`` read ``STATUS`` 0x6 in the pass that holds ``u_locked_sync``. On the fix all three
pass at every clocking. The ``merge`` run agrees at all 1,440 pairs of each clocking with the new
bound, the third ``clk_core`` edge after the third ``pclk`` edge (25 to 36 cycles at 10 ns). The
``measure`` run fails on the first form (``CORE_RESET fell at pclk edge 640 and COMMIT_BUSY rose at
641``) and passes on the second, with ``COMMIT_BUSY`` up in the cycle in which ``CORE_RESET`` falls
in 40 of 40 phases at every clocking.

The run ``reset_order_refused`` (commit ff448c8) repeats the five hold orders with ``TRACE_FRAMES``
= 0 and counts the pclk edges at which ``CONFIG_ERROR``'s set term is high. On the fix it passes at
every clocking with one set after the reset. On version 2 the pass that holds ``u_core_reset_sync``
at the reset's start fails at every clocking: ``CONFIG_ERROR was set inside the core reset, at pclk
edge 667, 29 ns after its start`` and ``1 CONFIG_ERROR sets inside the reset and 1 after it``. With
its count check inverted once it failed at 13 of 13 clockings. After it, ``make directed-sim`` ran 91
runs with 0 failed and ``make directed-cases`` 11 cases with 0 missed.

A hold keeps a first stage across the first ``pclk`` edge after its input changes, however long after
the change that edge comes. In the pass that holds ``u_reload_wait_sync`` after the reset's end, the
wait changes one ``clk_core`` cycle before the held reset clears, so the hold can model an arrival a
whole cycle later than a synchroniser can resolve. A probe not kept in the project then saw
``COMMIT_BUSY`` rise one ``pclk`` cycle after ``CORE_RESET`` fell at 10.0 ns from 3.217 ns and 10.3 ns
from 6.6 ns. The bench does not check the reset's end in that pass, and a hold limited to edges that
come within a resolution window of the change was not written.

A copy of the bench with one added line that prints when the shadow registers load, not kept in
the project, ran ``reset_order`` on the fix at 10.0 ns from 0.0, 3.217 and 5.876 ns, at 9.7 ns from 1.3
ns and at 10.3 ns from 6.6 ns. The reload loaded 41 to 53 ``clk_core`` cycles after ``rst_core_n``
rose in the passes without a hold or with a hold inside the reset, and up to 61 and 64 cycles at 9.7
and 10.3 ns in the passes that hold a synchroniser after the reset's end.

Structure allowances
--------------------

The ``prdata`` and ``pwdata`` allowances now name bits (commit 187f0ca). ``signoff run --only
structure,crossings`` passed on the final netlists of releases 1.0 to 1.4 in the working build,
with 6 constant outputs and 17 unread inputs listed on each, and the fix's logic group passed with
the same counts. The metal-only trial's configuration takes the same include, and was not run again.

Not run
-------

The directed runs read signals inside the design and run on RTL only. The fix's paths were not
timed with the hold buffers of the library. Start errors with input gaps, the overrun and
drain-done events, and an APB reset inside an event handshake are not run by the directed bench.
