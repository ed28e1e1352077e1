Partition second pass routed (branch, not in the flow)
======================================================

The second pass on the partition's clock tree and channel grid lives on the branch ``part2`` (commit ``49e0527``) and
is not in the flow on ``main``. Beside the first pass's flow it has:

- the tree built without obstruction awareness, and the port registers' window checked at SS and FF in the tree
  stage, with clock gates left out of the count as the sign-off leaves them out;
- each macro's clock led 15 ps ahead of its earliest driver at FF, with a tolerance of 50 ps (at seven threads the tree
  came out differently from the three-thread run of the branch's clock tree record, and ``u_stage_lo`` landed 44.7 ps
  after its target, which stopped the stage at the first tolerance of 20 ps);
- M5 straps every 2.7 um over the channel (``PDN_CHANNEL_M5_PITCH_UM``);
- ``test_mbist`` bounded to 450 ps inside the partition in the flow's constraints, the 500 ps that shift mode leaves it
  less 50 ps, in place of 1,000 ps.

It was built from RTL to routing at seven threads beside the first pass's rebuild (:doc:`part_rebuild`).

Clock tree
----------

::

    cts: SS port registers 2521, -30.8 to +34.9 ps from the mean 276.4 ps, 0 outside 47.2 ps
    cts: FF port registers 2521, -24.2 to +34.0 ps from the mean 162.7 ps, 0 outside 47.2 ps
    cts: SS setup -97.9 ps (total -117190.8 ps), hold 21.5 ps (total 0.0 ps)
    cts: FF setup 57.1 ps (total 0.0 ps), hold -1.9 ps (total -1.9 ps)

Every port register lies inside the window at both corners. Setup at SS is now bound by ``test_mbist`` to the macros'
write data: the macros are clocked about 107 ps ahead of the registers' mean, from which the input delay counts, and
with 28 ps of uncertainty and the macros' 50 ps setup the select tree has about 265 ps of the 450.

Routing
-------

Global routing ended without overflow (demand 25.9% of resource). Repair at global route started from SS setup
-166.4 ps and FF hold -74.9 ps. Detailed routing converged to 0 violations in eight iterations (13,842, 2,587, 2,407,
134, 4, 1, 1, 0), so the channel's extra straps route. The stage took 108 minutes::

    route: SS setup -105.5 ps (total -124742.3 ps), hold 29.9 ps (total 0.0 ps)
    route: FF setup 53.2 ps (total 0.0 ps), hold -30.9 ps (total -379.9 ps)

The eco was stopped at its start, since it then carried the slew repair and setup margin that :doc:`part_rebuild`
drops, so the branch has no finished database, GDS or views.

Sign-off checks on the routed database
--------------------------------------

``signoff run signoff/opb_part.toml --only ir,clocks,electrical -D part_final=route -j 3`` on the routed
database (58 minutes, the clocks check most of it), against the first pass's whole run (:doc:`signoff_routed`):

.. list-table::
   :header-rows: 1

   * - check
     - first pass, finished database
     - second pass, routed database
     - limit
   * - ir, workload, VDD / VSS
     - 1.25% / 1.34%
     - 0.544% / 0.608%, at ``clkbuf_3_7_0_clk_regs`` (97.6, 150.9)
     - 0.5%
   * - electrical, slew at SS
     - 63 pins, worst 0.361 ns
     - 12 pins, worst 0.346 ns (``u_bank_read.g_macro[1].u_bist_mux.func_wdata[46]``)
     - 0.32 ns
   * - clocks, port registers in func and mbist
     - 66.4 ps at FF, 50.8 at SS
     - 36.7 ps at FF, 33.8 at TT, 30.8 at SS (``simd_wb_data[457]``), none of 2,509 over
     - 47.2 ps

The clocks check passes on every item but one, which fails only because the pending row ``opb_part:clocks`` still
stands (``nothing fails under the pending row``): the port-register window is met at every corner on routed wires.
The drop fell by more than half but is still over the partition's share, at the channel's clock buffers. The routed
database has no eco, so its hold at FF is not repaired; these figures are not a sign-off result.

Not run on the branch: the eco, finish, views, a whole sign-off run, and the top on its views.
