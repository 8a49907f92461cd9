R34 Two reset statements of release 1.5
=======================================

Two statements of release 1.5's documents did not match the design, which meets the requirements in
both cases, so the documents changed and the RTL, constraints and layout did not. The directed bench
gained one run to measure the second. Commits 78b7c11 and b9440fb, run in the working build with the
fixed RTL's copy made by ``make fix-src``.

Events lost in an APB reset
---------------------------

Tignish-SPE interface, section Resets, counted the events that an APB reset loses from "the ``pclk``
edge from which ``pready`` is high", which section APB responses makes the third ``pclk`` edge after
``presetn`` rises. The ``measure`` run counts from the second (its release edge is the second ``pclk``
edge after the rise). At all 13 clockings a start error whose request rose at one of the last two
``clk_core`` edges before that ``pclk`` edge or at the first or second after it was lost in 4 of 4
phases, and one at the third to fifth edge after it was counted in 4 of 4. The row now names the
second ``pclk`` edge after ``presetn`` rises, after which ``pready`` is high. The events whose request
rises in the ``pclk`` cycle between the two readings are counted.

Load time of the reload
-----------------------

Tignish-SPE specification, section Clocks and resets, gave 41 to 53 ``clk_core`` cycles from the rise
of ``rst_core_n`` to the reload's load, from five clockings of ``reset_order``, whose core reset lasts
1 us. The core holds its reset state until the register block's sighting of the reset has come back,
so after a reset shorter than about 20 ns at these clocks the load comes later.

``reload_time`` in ``make directed-sim`` (``tests/README.rst`` gives the run and the table by length)
resets the stopped engine for each of nine lengths from 1 ns to 1 us, plus 0 to 0.9 ns, at 40 phases,
in five passes: no hold, and one of ``u_core_reset_sync``, ``u_core_reset_seen_sync``,
``u_reload_wait_sync`` and ``u_commit_req_sync`` held one edge of its clock. Over the 13 clockings,
with ``clk_core`` at 904 ps:

- no hold: load at edges 40 to 73, 59 to 73 after 1.0 to 1.9 ns, 40 to 53 after 20 ns or longer;
  at ``pclk`` 10.0 ns 41 to 72 and 41 to 52, at 9.7 ns 40 to 70 and 40 to 50, at 10.3 ns 42 to 73
  and 42 to 53;
- one synchroniser held: up to 84 (``u_core_reset_sync`` or ``u_reload_wait_sync`` after 1 ns at 10.3
  ns), up to 63 after 20 ns or longer (``u_reload_wait_sync``, and ``u_core_reset_sync`` at 20 ns);
  ``u_commit_req_sync`` adds one cycle, and ``u_core_reset_seen_sync`` stayed within the range without
  a hold;
- every reset loaded the register values once, before edge 100; with ``+reload_bound=60`` the run failed
  at 13 of 13 clockings, on the line that names the edge.

The section now gives 40 to 73, 40 to 53 after 20 ns or longer, and up to 84 and 63 with a synchroniser
late. The interface's bound, that an ``fft_start`` 100 or more cycles after ``rst_core_n`` rises is
taken, holds in every reset run.

``make directed-sim``: 0 of 104 runs failed, 20 s. ``make directed-cases``: 0 of 12 cases missed, 38
s. Both on 15 cores, four runs at a time.

Not run
-------

- A hold models one late edge on one synchroniser, so two late at once, and metastability, are not
  run. The load edges are for ``clk_core`` at 904 ps only.
- The bench runs on RTL only, and sign-off does not run it. No sign-off, layout or netlist run was
  made, since no input of one changed.
- Releases 1.0 to 1.4 were not measured by the new run, and their documents were not changed.
