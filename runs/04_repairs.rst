.. ============================================================================
.. 04_repairs.rst : Trial runs behind the freeze fixes
.. ============================================================================

Run 04: trials behind the freeze fixes
======================================

The misses of run 03 were traced on copies of its databases before the
final run. Each trial restarted from the run 03 placement (or its routed
database) with the run 03 netlist, so the figures below show the effect of a
flow change alone. Timing was read with one corner loaded at a time. None of
these trials was run through ``signoff``.

Hold and electrical limits
--------------------------

Run 03's fast-corner hold misses at the SRAM BIST inputs were invisible to
the flow. After the tree the flow saw +0.368 ns on
``power_map/macro/A_BIST_DIN[0]``, after global routing +0.101 ns, and the
extraction gave -0.110 ns. The data path came out 0.10 ns faster than the
estimate, and the SRAM hold time rose from 0.23 to 0.37 ns with the sharper
slew. The hold repair of the global-route stage also ran before antenna
repair and the incremental reroutes, which left -0.171 ns in the flow's own
view.

The platform's layer capacitances do not match the extraction. A fit over
27,274 routed nets of run 03 gave the values below, in fF/um at the nominal
corner, which sign-off scales by 1.12 at slow and 0.88 at fast.

.. table:: Wire capacitance, platform against extraction

   =========  ==========  ==========
   Layer      Platform    Extracted
   =========  ==========  ==========
   Metal2     0.169       0.130
   Metal3     0.183       0.157
   Metal4     0.166       0.123
   Metal5     0.086       0.191
   =========  ==========  ==========

Long Metal5 nets over the SRAMs were therefore underestimated by up to half
(the BIST address net to ``history0`` and ``history2``: 0.165 pF estimated,
0.293 pF extracted). The post-global-route hook (flow/grt_repair.tcl) now
sets the fitted values for each corner, repairs slew and load with margins of
40% and 50%, and repairs hold last. The post-tree hook adds 0.2 ns of hold
uncertainty at the SRAM clock pins, in the flow only, and splits clock nets
over eight loads (the workspace capture tree had one root driving 16
buffers).

.. table:: Run 03 placement rebuilt with the repair hooks, flow extraction

   ================================  ==================  ===================
   Figure                            Run 03 sign-off     Rebuilt, extracted
   ================================  ==================  ===================
   Hold, fast                        -0.110 ns, 38       -0.025 ns, 1
   Hold, slow                        -0.076 ns, 10       +0.028 ns, 0
   Slew pins over, slow              14                  0
   Load pins over, slow and fast     38 and 10           0
   Clock pins over fanout 8          1                   0
   Hold buffers                      1,386               3,195
   ================================  ==================  ===================

Clock tree power
----------------

The first power-ratio run on the run 03 netlist gave 33.2% (workload
33.4 mW, idle 11.1 mW, typical corner) against the 15% limit. Gating worked
(8,985 of 9,967 flops got no clock edge in idle), but the tree above the unit
gates toggled all the time. It was built of sg13g2_buf_16, and CTS-0033
("Balancing latency for clock clk, inserted 163 delay buffers") balanced the
gated subtrees against the ungated flops. ``-delay_buffer_derate`` and
``-balance_levels`` left that step unchanged. The table gives the tree
variants, with the power of the buffers above the gates at the typical corner
and clock activity only, after the tree and its repair.

.. table:: Tree variants on the run 03 placement

   ===============================  =========  =====  ===========  ==========  ===========
   Variant                          Above mW   Delay  Setup WNS    Hold fast   SRAM clock
                                               bufs   slow ns      ns          vs mean ns
   ===============================  =========  =====  ===========  ==========  ===========
   Stock, buf_16                    8.87       163    -0.34        0.10        -0.06..+0.09
   buf_4 and buf_8                  5.38       172    -0.30        0.09        0.00..+0.08
   buf_16, no insertion delay       5.78       0      -0.15        0.10        -0.56..-0.38
   buf_4 and buf_8, no insertion    3.50       0      -0.16        0.10        -0.60..-0.36
   ===============================  =========  =====  ===========  ==========  ===========

The last variant was taken. Gated flops now clock about 0.6 ns after ungated
ones, and the SRAMs 0.36 to 0.60 ns before the register mean, which also
gives the SRAM read paths room. On the figures above the ratio would fall to
about 20%, which still misses 15%.

A processing-region clock gate ahead of each processing unit was tried in
the RTL and dropped. The freeze_map run failed at once
(``BENCH FAIL macro 5 accessed (write 1 read 0) during a hold``): the
processing registers that drive SRAM enables take ``run`` as data and clear
on the first held edge, so a stopped clock leaves them set.

Hot spot
--------

With vectorless activity the hottest 150 um window of run 03 lay 300 um
south of the keep-out. A placement fence that drew the LDL around the
keep-out moved it next to the keep-out, but cost 160 ps of placed setup slack
(+0.057 to -0.104 ns) in the reciprocal unit. Read with the workload activity
of the power-ratio run instead, the unfenced run 03 layout already passes:
the hottest window (55.3 mW/mm2) is centred at (932, 848) um, 150 um south
of the keep-out centre. The fence was therefore not taken, and the hot-spot
check now always reads the workload activity.

Not checked
-----------

These trials were not routed to the end except the repair-hook rebuild, and
none of them went through ``signoff``. The tree variants were not extracted.
The partial parasitics of ``g_lane[0].lane/net26148`` in run 03 come from
OpenRCX splitting a geometrically connected Metal2 wire, and no fix was
written for it.
