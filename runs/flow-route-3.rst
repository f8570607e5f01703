Third full pass: three-entry pending buffer, fitted RC table in the flow
========================================================================

route-3 is a full flow run from synthesis to GDS with the configuration of commit 20bed98 (the
RTL with the three-entry pending buffer of commit 07913dd, and the flow estimating wires with
the fitted per-layer table ``flow/layer_rc.tcl`` since commit 3b82266), on 8 threads (51
minutes from synthesis to the base GDS). Its routed database was then repaired by the scripted
ECO stage, whose final form is that of commit af9f4aa. The layout of flow variant ``eco`` is
the one signed off in ``signoff-3.rst``.

What changed against route-2
----------------------------

- Pending buffer at three entries (design review row B1): 59,937 cells after synthesis, against
  64,925 (``synth-1.rst``).
- Every estimate before extraction (placement, resizing, the tree and its repair, global-route
  repair) reads ``flow/layer_rc.tcl`` through ``flow/scripts/parasitics.tcl`` in place of the
  platform's table, which overestimated the nets over 20 um of route-2 by 11.92% on average.
- The ECO stage repairs setup before hold (commit 4123cfd), and since commit af9f4aa slew and
  capacitance before both, with a 20% slew margin, on the routed run's SPEF; it then extracts
  the routed result and stops on a slew or capacitance miss.

Placement, tree and global route
--------------------------------

Placement met setup at SS by +23.4 ps (route-2: +18.9 ps), with 58,366 cells, no SLVT and 44.0%
utilization in the frozen 157.464 x 155.52 um core (``place_summary.rpt``).

The tree step placed the eight SRAM clock buffers 0.9 to 27.9 ps from the median flop arrival
of 298.8 ps (estimated), moved no flop, and then repaired setup from -6.0 to +11.7 ps and hold
with 1,339 buffers (route-2: 1,200)::

    [INFO RSZ-0046] Found 1226 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1339 hold buffers.

Before routing, the run was judged against the margin table of route-2 as measured with the
fitted table (160 ps at placement, 45 ps after the tree, ``margin_table`` run on route-2's
stage databases with ``flow/layer_rc.tcl``). Placement stood 137 ps below its margin and the
tree 33 ps below its own. The shortfall after the tree lay on the grant loop of the ingress
lanes (X1), whose launch and capture flops sit on different lane clock gates, with 29
endpoints below zero before the tree step's repair and none after it. It was routed, with
the shortfall left to global-route repair and the ECO.

Global routing had no overflow. Its repair left setup at +1.9 ps with 111 more hold buffers
(route-2: +9.95 ps and 70)::

    M2              425220        167717           39.44%             0 /  0 /  0
    M7              486478          2142            0.44%             0 /  0 /  0
    Total          3402057        705278           20.73%             0 /  0 /  0

Detailed route converged to no violations in 16.3 minutes (683,891 vias).

Routed result and worst path
----------------------------

``final_summary.rpt`` of the base variant::

    setup at SS  WNS     -6.5 ps  TNS      -63.3 ps
    setup at FF  WNS    216.7 ps  TNS        0.0 ps
    hold at SS   WNS      9.6 ps  TNS        0.0 ps
    hold at FF   WNS     -1.7 ps  TNS       -1.7 ps
    cells           60443
    cell area        8616 um2
    SLVT cells        606 (1.0%, cap 25%)
    utilization      44.9%

The worst setup paths are the grant loop: a lane's head register, the crossbar's arbiters and
pop, and back to another lane's head registers. After the ECO the worst is::

    g_lane[6].u_ingress/head_valid (lane_clk[3], clock at 290.6 ps)
      -> u_crossbar, 9 levels -> g_lane[0].u_ingress/head_distance[10]/D (lane_clk[0], 248.7 ps)
      data path 913 ps, slack +10.5 ps at SS

Its launch flop's lane clock gate drives 18.7 fF and its capture gate 16.0 fF, so the launch
branch arrives 42 ps after the capture branch (13.4 ps of it given back as reconvergence
pessimism). ``front_ready`` no longer limits: sign-off's worst setup path from a port is
``front_ready[3]`` at TT and FF, with more than 150 ps of slack, and at SS the twelve worst
paths of the flow's report are all on the grant loop.

ECO stage
---------

The ECO as committed in 4123cfd (setup, then hold) gave setup +10.5 ps and hold +6.7 ps in the
final report, and the whole sign-off run on it (``build/signoff/full7``) failed one check::

    FAIL  electrical   7 of 13 items passed, 150 s
            fail slew/func/FF: 50 pins over; worst u_bitmap/_14819_/A2 0.3559 ns (at most 0.32)

The 50 pins are the A2 inputs of one net in the bitmap, ``u_bitmap/net6570``, which a
placement buffer (``BUFx10``) drives into 115 AO32 gates over a 20 x 10 um box. The flow's
repairs had judged its slew on the estimate. With the platform's table, which overestimated
capacitance by 11.92%, route-2 had buffered such nets with room; the fitted table is close on
average (+2.92%) but estimates only 72.3% of the nets within 15%, and this net's routed
resistance on M2 and M3 put it over. The flow's final summary did not count slew misses, so
the run did not show it.

Three changes followed, each tried on this routed database:

- ``repair_design`` ahead of the timing repairs, on the routed run's SPEF. It put one
  ``BUFx16f`` next to the driver (``wire9954``), and judged the new 112-sink net within the limit
  on its estimate. Extracted, the final report counted 59 pins over the limit (up to 375 ps at
  FF). The final summary now counts slew and capacitance misses.
- ``repair_design -slew_margin 20``, and after routing an OpenRCX extraction of the result in
  the same session, with another repair round where it showed a miss. With a 20% margin the
  repair found two nets and put three buffers on them, and the extraction after routing showed
  no miss. On the base run's SPEF a 20% margin found the same single net as no margin, and 30%
  found four: the margin reaches the nets near the limit only. The whole sign-off run on that
  layout (``build/signoff/full8``) passed ``electrical`` but failed ``routing``, ``drc`` and
  ``lvs``: 22,042 Min_Area markers on M2 and thousands more on M2 to M6, and eight wires of
  the database missing from the GDS, with the command's note that no wire had a patch. The
  extraction had dropped the router's patches from the database in memory before the stage
  wrote it.
- The stage now writes the database first and extracts afterwards, as the final report does.
  Since a further round would start from the database without patches, there is one round, and
  a slew or capacitance miss in the extraction stops the stage. This is the stage as committed
  (af9f4aa)::

    eco before: setup at slow -6.5 ps
    eco before: hold at fast -5.4 ps
    eco before: 50 pins over their slew limit, 0 over their capacitance limit
    [INFO RSZ-0034] Found 2 slew violations.
    [INFO RSZ-0038] Inserted 3 buffers in 2 nets.
    [INFO RSZ-0094] Found 18 endpoints with setup violations.
    [INFO RSZ-0051] Resized 2 instances: 0 up, 0 up match, 0 down, 2 VT
    [INFO RSZ-0046] Found 52 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 40 hold buffers.
    eco repaired: setup at slow 10.5 ps
    eco repaired: hold at fast 6.0 ps
    [INFO DRT-0199]   Number of violations = 178.
    [INFO DRT-0199]   Number of violations = 0.
    eco: detailed route clean
    eco extracted: 0 pins over their slew limit, 0 over their capacitance limit

  Its final report::

    setup at SS  WNS     10.5 ps  TNS        0.0 ps
    setup at FF  WNS    216.7 ps  TNS        0.0 ps
    hold at SS   WNS     31.1 ps  TNS        0.0 ps
    hold at FF   WNS      6.7 ps  TNS        0.0 ps
    slew limit          0 pins over
    cap limit           0 pins over
    cells           60486
    cell area        8619 um2
    SLVT cells        608 (1.0%, cap 25%)
    utilization      44.9%

The cause lies before routing: the flow's own repairs judge slew on an estimate with no margin
for its spread. A slew margin in the flow's ``repair_design`` would change every stage and was
not tried; the ECO repairs what the extraction of the routed run shows, and its own extraction
check stops the stage if a miss is left.

The layout picture of the ECO database is ``route-3.png``.
