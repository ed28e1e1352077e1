Partition rebuilt from the committed files
==========================================

The build folder was lost with the machine it was on, so ``opb_part`` was built again from RTL with
``python3 scripts/flow.py part views`` at eight threads. Synthesis to routing ran on the inputs of ``2dc9992``, which
are those of ``cf42db3``. The eco ran twice, as below, and finish ran on the shared finish script of ``bece9f8``.

Stages repeated
---------------

Synthesis, floorplan, power grid, placement, scan and the clock tree gave the same figures as the first pass, and so
did routing, which ended with 0 violations after the same seven iterations (12,520, 2,095, 1,561, 60, 2, 2, 0)::

    cts: SS setup 10.1 ps (total 0.0 ps), hold 17.4 ps (total 0.0 ps), registers clocked 257.1 to 354.2 ps, mean 303.6 ps
    cts: FF setup 143.7 ps (total 0.0 ps), hold 9.9 ps (total 0.0 ps), registers clocked 146.7 to 241.9 ps, mean 180.6 ps
    route: SS setup 7.4 ps (total 0.0 ps), hold 4.3 ps (total 0.0 ps)
    route: FF setup 139.9 ps (total 0.0 ps), hold -18.7 ps (total -18.7 ps)

The run is deterministic at a fixed thread count: these are the figures of :doc:`part_route`.

Eco with slew repair and a 30 ps setup margin (dropped)
-------------------------------------------------------

The sign-off had read setup 20.6 ps worse than the eco's own extraction, and 63 pins over the slew limit at SS
(:doc:`signoff_routed`). The eco was given ``repair_design -slew_margin 10`` ahead of timing repair and a setup
margin of 30 ps. On the extracted wires it started from SS setup 0.0 ps and FF hold -20.1 ps, resized 106 cells (80 of
them to another Vt), inserted 289 hold buffers, changed 859 nets and rerouted them clean in one round, but::

    eco: after the eco, SS setup -156.2 ps (total -27885.3 ps), hold 19.8 ps (total 0.0 ps)
    eco: after the eco, FF setup 121.2 ps (total 0.0 ps), hold 1.2 ps (total 0.0 ps)

The worst path runs from ``simd_wb_grant`` through three of the new hold buffers and two clones; one hold buffer alone
takes 146 ps to drive its net. The eco locks every unchanged cell while it legalizes, so that routed neighbours stay in
place, and with more new cells than before, they were legalized far from their nets. The change was reverted
(``cf42db3``), and slew at SS stays open.

Eco as in the first pass
------------------------

The eco was then run again with the first pass's settings (45 minutes). Its repair changed 554 nets, which were
rerouted clean in five iterations (518, 118, 122, 1 and 0 violations), as in the first pass::

    eco: after the eco, SS setup 8.1 ps (total 0.0 ps), hold 20.7 ps (total 0.0 ps)
    eco: after the eco, FF setup 173.2 ps (total 0.0 ps), hold 6.2 ps (total 0.0 ps)

Finish (6 minutes) and views (5 minutes, one session a corner) followed. The sign-off is in :doc:`signoff_rebuild`.
