Closure: the partition's eco with the fast-corner hold check
============================================================

This record is the partition's eco of ``45aeac3`` and ``9a393f0`` (C-19: after its timing passes the eco times FF hold
one mode and one corner a session, as the sign-off does, and puts delay buffers on the endpoints under 5 ps; a buffer
that still drives a pin over the slew limit becomes ``BUFx4f_ASAP7_75t_L``), run on the routed database of
:doc:`closure_part_rebuild` at eight threads, and the whole sign-off run on its finished database.

How it ran
----------

The eco did not run as one stage. Both runs were started as forced single stages through a development runner, so the
flow's content stamps do not cover them, and a clean rebuild (``make views-part``) has not yet repeated them:

1. The eco of ``45aeac3`` on the route stage's database. Its first timing pass gave the same figures as the eco of
   :doc:`closure_part_rebuild`: 1,236 nets rerouted, then SS setup +5.3 ps and FF hold +8.2 ps in its two-corner
   session. The run then failed (OpenSTA ``STA-0341``), because the eco script was edited while the session was still
   reading it; nothing of the tool or the design caused it.
2. The eco of ``9a393f0`` on a copy of that first pass's output. Its two-corner session read both corners met, so it
   ran no timing pass and went on to the fast-corner check, which is the part this record is about.

The fast-corner check
---------------------

Figures from the eco's log (run 2), in ps:

.. list-table::
   :header-rows: 1

   * - step
     - FF hold endpoints under 5 ps (one corner a session)
     - worst
     - slew pins over the limit
     - change
   * - check 1
     - 20
     - -5.2 (``in_data[27]``), then -4.0 (``u_input.last_q``), -2.7 (``in_data[4]``)
     - 1 (``_37423_/B``)
     - 21 delay buffers (``BUFx2_ASAP7_75t_R``) at the endpoints' pins; the slew pin's driver ``wire15246`` from
       ``BUFx2`` to ``BUFx4f``; 61 nets rerouted in 16.1 minutes
   * - check 2 (report only)
     - 0
     - above 5
     - 0
     -

The first check's worst endpoint is the sign-off's miss of :doc:`closure_part_rebuild` (-5.2 ps from
``simd_rd_data[27]``), which the two-corner session had read as +8.2 ps. After the check the two-corner session read SS
setup +6.1 ps and FF hold +8.2 ps. The eco stage took 20.5 minutes, the finish stage 3.9 minutes and the views stage
2.4 minutes.

The whole sign-off
------------------

``signoff run signoff/opb_part.toml -j 8 --record`` ran whole on the finished database. Before its output could be
read the machine was replaced, so its verdict and its log are lost; only the figures that ``--record`` had written into
``runs/signoff.csv`` were seen, and that file was not committed:

.. list-table::
   :header-rows: 1

   * - figure
     - :doc:`closure_part_rebuild`
     - this run
   * - setup slack, SS
     - +16.0 ps
     - +15.9 ps
   * - hold slack
     - -5.2 ps
     - +5.1 ps
   * - cell area
     - 4,235.9 um2
     - 4,238.0 um2
   * - power
     - 32.76 mW
     - 32.76 mW
   * - wire length
     - 421,368 um
     - 421,334 um

So both of the previous run's misses by figure (hold, and the slew pin that the eco mended) are gone in the flow's own
check and the recorded hold figure is positive, but the partition is **not** signed off: no SIGNOFF PASS was seen, and
the pending rows stay until a whole sign-off run on a clean rebuild reports it.

The scan shift simulation on this finished netlist (``python3 scripts/scan_shift.py part``) passed: eight chains of
591 to 592 flops.

What was not run
----------------

A clean rebuild through the stamped stages, in which the eco runs its first pass and the fast-corner check in one
session; the whole sign-off on such a build. No layout picture was kept of this database.
