Worst paths by group, r4 and r5
===============================

We split the routed block's timing into the groups that matter at its
boundary and inside the tree search, and report the five worst setup paths
at SS and the five worst hold paths at FF of each, with the data path delay
divided into cell and wire delay. The figures come from
``scripts/report_paths.tcl`` (``make paths``), run on sign-off's own
extraction, so they line up with sign-off's slack. The first reading, on the
r4 layout, found the request boundary running through a wide cone of logic,
and the RTL change of ``073a6a1`` followed from it. The tables below are the
second reading, on the r5 layout.

How it was run
--------------

r4: sign-off's extraction and timing ran on the r4 layout at commit
``dd3f64c``, and ``make paths`` read its parasitics and the netlist it
exported from the same layout.

r5: ``make signoff SIGNOFF_ARGS=--record`` ran on the r5 layout at commit
``74e8837``, and then::

  make paths

read the routed netlist and the run's parasitics. The tables are copied from
``build/paths/paths_SS.tsv`` and ``paths_FF.tsv``.

Each corner is timed in its own OpenROAD session, as sign-off does. The
session reads the corner's RVT, LVT and SLVT libraries and the SRAMs'
typical views, the routed netlist, the corner's SPEF, and the ``func`` SDC
with propagated clocks, on-chip variation and the SDC's derates (5% on cells
and nets, 10% on the SRAMs). Recovery, removal and clock-gating checks are
on. The SPEF is read again after the SDC, because the SDC asks for clock
arrivals while it is read and the timer keeps the nets it reduced then. The
clock gate's ``when`` condition on CLK to GCLK is dropped in a run-time copy
of the SEQ libraries, since sign-off times the registers behind gates whose
enable is tied high.

The data path starts at the launching clock pin of a register or macro, or
at an input port after its input delay. Cell delay covers clock to output
(the macro access time for an SRAM), every gate and buffer, and at an input
the driving cell that the SDC sets (``BUFx4_ASAP7_75t_R``). Wire delay is
the RC delay of the nets alone, because a wire's capacitance shows up in the
delay of the cell that drives it. Each table keeps one path per endpoint and
leaves out scan inputs (``SI``), which belong to the shift mode.

Agreement with sign-off
-----------------------

The session's own worst slack is compared with sign-off's for the corner,
and the script fails beyond 2 ps. Both corners agreed to within 0.01 ps on
both layouts::

  r4: worst max slack 13.13 ps, sign-off 13.13 ps, 0.00 ps apart
  r4: worst min slack 8.57 ps, sign-off 8.57 ps, 0.00 ps apart
  r5: worst max slack 6.70 ps, sign-off 6.70 ps, 0.00 ps apart
  r5: worst min slack 5.90 ps, sign-off 5.90 ps, 0.00 ps apart

The check was seen to fail once, when the script read the parasitics of an
older layout against a newer netlist (-218.34 ps against sign-off's 13.13).

On r5 the block's worst setup path, +6.7 ps, runs inside the range cache
(``u_range_cache.g_port[0].e3_key_q[2]`` to ``e4_match_q[3]``), and its worst
hold path, +5.9 ps, from ``u_lane0.u_input.context_token`` to the write
enable of ``u_lane0.u_context_bank1``. Both lie outside these groups. On r4
the worst setup path was the first row of the request group.

Summary
-------

.. list-table::
   :header-rows: 1

   * - group
     - setup, SS, r4 (ps)
     - setup, SS, r5 (ps)
     - hold, FF, r4 (ps)
     - hold, FF, r5 (ps)
   * - request
     - +13.1
     - +127.2
     - +13.1
     - +8.0
   * - response
     - +112.7
     - +178.5
     - +48.4
     - +39.8
   * - fault
     - +33.4
     - +60.6
     - +38.2
     - +12.3
   * - ahb
     - +339.7
     - +515.5
     - +22.9
     - +13.0
   * - level5_level6
     - +33.5
     - +41.3
     - +179.1
     - +192.3
   * - level6_level7
     - +32.6
     - +23.3
     - +154.0
     - +173.7
   * - level7_level8
     - +13.7
     - +30.6
     - +210.2
     - +151.6
   * - level8_level9
     - +15.7
     - +25.0
     - +194.4
     - +158.4
   * - level9_level10
     - +13.8
     - +24.8
     - +185.1
     - +177.3
   * - level10_descriptor
     - +31.1
     - +15.4
     - +20.1
     - +19.5
   * - crossing
     - +202.7
     - +238.9
     - not checked
     - none
   * - reset
     - +88.3
     - +87.8
     - +29.2
     - +16.8

The request group gained 114 ps of setup once ``req_valid`` no longer
selected the input word. The SRAM steps stay between +15 and +41 ps. Hold
is lower than in r4 in most groups, and every group meets it at FF.

Groups
------

The startpoint of a register path is its output pin and the endpoint its
data pin. Slack, cell and wire delay are in ps. A level step has one
endpoint per lane and bank, so its tables have fewer than five rows.

Request channel
~~~~~~~~~~~~~~~

Setup at SS:

=================  ==============================================  ========  =======  =======
start              end                                             slack ps  cell ps  wire ps
=================  ==============================================  ========  =======  =======
``req_data[85]``   ``u_lane0.u_input.word[85]$_DFF_P_/D``             127.2    181.3      9.6
``req_data[74]``   ``u_lane0.u_input.word[74]$_DFF_P_/D``             134.7    166.4      5.7
``req_data[36]``   ``u_lane0.u_input.word[36]$_DFF_P_/D``             142.6    154.4      5.8
``req_data[38]``   ``u_lane0.u_input.word[38]$_DFF_P_/D``             142.7    161.8      6.0
``req_data[213]``  ``g_lane1.u_lane1.u_input.word[85]$_DFF_P_/D``     143.4    167.3      9.7
=================  ==============================================  ========  =======  =======

Hold at FF:

=================  ==============================================  ========  =======  =======
start              end                                             slack ps  cell ps  wire ps
=================  ==============================================  ========  =======  =======
``req_data[15]``   ``u_lane0.u_input.word[15]$_DFF_P_/D``               8.0     54.5      1.1
``req_data[64]``   ``u_lane0.u_input.word[64]$_DFF_P_/D``               9.5     55.2      1.0
``req_data[18]``   ``u_lane0.u_input.word[18]$_DFF_P_/D``              10.1     57.2      0.9
``req_data[217]``  ``g_lane1.u_lane1.u_input.word[89]$_DFF_P_/D``      10.8     53.6      3.2
``req_data[25]``   ``u_lane0.u_input.word[25]$_DFF_P_/D``              11.0     57.5      1.4
=================  ==============================================  ========  =======  =======

Response channel
~~~~~~~~~~~~~~~~

Setup at SS:

================================================  ================  ========  =======  =======
start                                             end               slack ps  cell ps  wire ps
================================================  ================  ========  =======  =======
``u_lane0.u_completion.rsp_data[20]$_DFF_P_/QN``  ``rsp_data[20]``     178.5    152.6     22.2
``u_lane0.u_completion.rsp_data[24]$_DFF_P_/QN``  ``rsp_data[24]``     179.9    157.3     16.2
``u_lane0.u_completion.rsp_data[22]$_DFF_P_/QN``  ``rsp_data[22]``     187.0    148.7     17.8
``u_lane0.u_completion.rsp_data[21]$_DFF_P_/QN``  ``rsp_data[21]``     189.9    141.8     22.0
``u_lane0.u_completion.rsp_data[18]$_DFF_P_/QN``  ``rsp_data[18]``     190.5    145.1     17.9
================================================  ================  ========  =======  =======

Hold at FF:

========================================================  ================  ========  =======  =======
start                                                     end               slack ps  cell ps  wire ps
========================================================  ================  ========  =======  =======
``u_lane0.u_completion.rsp_data[29]$_DFF_P_/QN``          ``rsp_data[29]``      39.8     45.3      0.5
``u_lane0.u_completion.rsp_data[28]$_DFF_P_/QN``          ``rsp_data[28]``      39.9     45.2      0.7
``u_lane0.u_completion.rsp_data[30]$_DFF_P_/QN``          ``rsp_data[30]``      40.1     45.5      0.7
``g_lane1.u_lane1.u_completion.rsp_data[25]$_DFF_P_/QN``  ``rsp_data[57]``      44.4     52.4      1.3
``g_lane1.u_lane1.u_completion.rsp_data[2]$_DFF_P_/QN``   ``rsp_data[34]``      46.2     54.4      0.6
========================================================  ================  ========  =======  =======

Fault write channel
~~~~~~~~~~~~~~~~~~~

Setup at SS:

===============================================  =============================================  ========  =======  =======
start                                            end                                            slack ps  cell ps  wire ps
===============================================  =============================================  ========  =======  =======
``flt_ready``                                    ``u_fault_router.flt_valid_q$_SDFFE_PP0P_/D``      60.6    196.8      1.5
``u_fault_router.flt_valid_q$_SDFFE_PP0P_/QN``   ``flt_valid``                                     109.9    204.4      5.1
``flt_ready``                                    ``u_fault_router.advance_q$_SDFF_PP0_/D``         110.2    141.1      1.4
``u_fault_router.flt_data_q[81]$_SDFF_PP0_/QN``  ``flt_data[81]``                                  187.6    138.5      1.0
``u_fault_router.flt_data_q[76]$_SDFF_PP0_/QN``  ``flt_data[76]``                                  189.1    137.2      0.8
===============================================  =============================================  ========  =======  =======

Hold at FF:

===============================================  =============================================  ========  =======  =======
start                                            end                                            slack ps  cell ps  wire ps
===============================================  =============================================  ========  =======  =======
``flt_ready``                                    ``u_fault_router.advance_q$_SDFF_PP0_/D``          12.3     63.3      1.3
``flt_ready``                                    ``u_fault_router.flt_valid_q$_SDFFE_PP0P_/D``      26.2     76.7      1.2
``u_fault_router.flt_data_q[7]$_SDFF_PP0_/QN``   ``flt_data[7]``                                    41.7     50.2      1.2
``u_fault_router.flt_data_q[4]$_SDFF_PP0_/QN``   ``flt_data[4]``                                    42.8     51.2      1.2
``u_fault_router.flt_data_q[35]$_SDFF_PP0_/QN``  ``flt_data[35]``                                   43.1     53.0      0.6
===============================================  =============================================  ========  =======  =======

AHB-Lite
~~~~~~~~

Setup at SS:

================  ==========================================  ========  =======  =======
start             end                                         slack ps  cell ps  wire ps
================  ==========================================  ========  =======  =======
``ahb_addr[23]``  ``u_ahb_slave.rdata_q[7]$_SDFFE_PP0P_/D``      515.5    599.0      8.9
``ahb_addr[23]``  ``u_ahb_slave.rdata_q[4]$_SDFFE_PP0P_/D``      515.8    599.6      6.6
``ahb_addr[23]``  ``u_ahb_slave.rdata_q[6]$_SDFFE_PP0P_/D``      516.0    598.0      9.7
``ahb_addr[23]``  ``u_ahb_slave.rdata_q[9]$_SDFFE_PP0P_/D``      516.2    593.4      6.1
``ahb_addr[23]``  ``u_ahb_slave.rdata_q[12]$_SDFFE_PP0P_/D``     516.2    598.6      9.3
================  ==========================================  ========  =======  =======

Hold at FF:

=================  ===============================================  ========  =======  =======
start              end                                              slack ps  cell ps  wire ps
=================  ===============================================  ========  =======  =======
``ahb_wdata[28]``  ``u_ahb_slave.ctrl_q[28]$_SDFFE_PP0P_/D``            13.0     45.5      0.7
``ahb_wdata[28]``  ``u_ahb_slave.rdata_q[28]$_SDFFE_PP0P_/D``           13.2     45.7      0.7
``ahb_wdata[21]``  ``u_ahb_slave.ctrl_q[21]$_SDFFE_PP0P_/D``            15.1     47.3      1.1
``ahb_wdata[21]``  ``u_ahb_slave.rdata_q[21]$_SDFFE_PP0P_/D``           15.4     47.3      1.1
``ahb_addr[2]``    ``u_ahb_slave.stage_index_q[0]$_SDFFE_PP0P_/D``      16.0     44.2      4.4
=================  ===============================================  ========  =======  =======

Level 5 to level 6
~~~~~~~~~~~~~~~~~~

Setup at SS:

==============================================  ===============================================  ========  =======  =======
start                                           end                                              slack ps  cell ps  wire ps
==============================================  ===============================================  ========  =======  =======
``u_lane0.u_level5.u_macro/rd_out[52]``         ``u_lane0.u_level6.u_macro/addr_in[0]``              41.3    561.0      4.6
``g_lane1.u_lane1.u_level5.u_macro/rd_out[2]``  ``g_lane1.u_lane1.u_level6.u_macro/addr_in[0]``      62.1    542.6      2.9
==============================================  ===============================================  ========  =======  =======

Hold at FF:

===============================================  ===============================================  ========  =======  =======
start                                            end                                              slack ps  cell ps  wire ps
===============================================  ===============================================  ========  =======  =======
``u_lane0.u_level5.u_macro/rd_out[59]``          ``u_lane0.u_level6.u_macro/addr_in[0]``             192.3    256.2      3.6
``g_lane1.u_lane1.u_level5.u_macro/rd_out[43]``  ``g_lane1.u_lane1.u_level6.u_macro/addr_in[0]``     212.4    275.5      2.3
===============================================  ===============================================  ========  =======  =======

Level 6 to level 7
~~~~~~~~~~~~~~~~~~

Setup at SS:

===============================================  ===============================================  ========  =======  =======
start                                            end                                              slack ps  cell ps  wire ps
===============================================  ===============================================  ========  =======  =======
``u_lane0.u_level6.u_macro/rd_out[48]``          ``u_lane0.u_level7.u_macro/addr_in[0]``              23.3    535.8      3.4
``g_lane1.u_lane1.u_level6.u_macro/rd_out[52]``  ``g_lane1.u_lane1.u_level7.u_macro/addr_in[0]``      63.7    543.5      2.5
===============================================  ===============================================  ========  =======  =======

Hold at FF:

===============================================  ===============================================  ========  =======  =======
start                                            end                                              slack ps  cell ps  wire ps
===============================================  ===============================================  ========  =======  =======
``u_lane0.u_level6.u_macro/rd_out[59]``          ``u_lane0.u_level7.u_macro/addr_in[0]``             173.7    245.8      2.1
``g_lane1.u_lane1.u_level6.u_macro/rd_out[41]``  ``g_lane1.u_lane1.u_level7.u_macro/addr_in[0]``     193.3    259.1      1.8
===============================================  ===============================================  ========  =======  =======

Level 7 to level 8
~~~~~~~~~~~~~~~~~~

Setup at SS:

==============================================  ===============================================  ========  =======  =======
start                                           end                                              slack ps  cell ps  wire ps
==============================================  ===============================================  ========  =======  =======
``g_lane1.u_lane1.u_level7.u_macro/rd_out[2]``  ``g_lane1.u_lane1.u_level8.u_macro/addr_in[0]``      30.6    575.2      2.4
``u_lane0.u_level7.u_macro/rd_out[44]``         ``u_lane0.u_level8.u_macro/addr_in[0]``              46.0    551.0      4.0
==============================================  ===============================================  ========  =======  =======

Hold at FF:

===============================================  ===============================================  ========  =======  =======
start                                            end                                              slack ps  cell ps  wire ps
===============================================  ===============================================  ========  =======  =======
``u_lane0.u_level7.u_macro/rd_out[60]``          ``u_lane0.u_level8.u_macro/addr_in[0]``             151.6    238.4      2.3
``g_lane1.u_lane1.u_level7.u_macro/rd_out[60]``  ``g_lane1.u_lane1.u_level8.u_macro/addr_in[0]``     190.3    255.3      1.2
===============================================  ===============================================  ========  =======  =======

Level 8 to level 9
~~~~~~~~~~~~~~~~~~

Setup at SS:

===============================================  =====================================================  ========  =======  =======
start                                            end                                                    slack ps  cell ps  wire ps
===============================================  =====================================================  ========  =======  =======
``g_lane1.u_lane1.u_level8.u_macro/rd_out[40]``  ``g_lane1.u_lane1.u_level9_bank1.u_macro/addr_in[0]``      25.0    600.7      2.9
``u_lane0.u_level8.u_macro/rd_out[0]``           ``u_lane0.u_level9_bank1.u_macro/addr_in[0]``              27.2    541.9      3.3
``u_lane0.u_level8.u_macro/rd_out[0]``           ``u_lane0.u_level9_bank0.u_macro/addr_in[0]``              29.2    529.3      2.3
``g_lane1.u_lane1.u_level8.u_macro/rd_out[40]``  ``g_lane1.u_lane1.u_level9_bank0.u_macro/addr_in[0]``      50.1    551.5      2.4
===============================================  =====================================================  ========  =======  =======

Hold at FF:

===============================================  =====================================================  ========  =======  =======
start                                            end                                                    slack ps  cell ps  wire ps
===============================================  =====================================================  ========  =======  =======
``u_lane0.u_level8.u_macro/rd_out[60]``          ``u_lane0.u_level9_bank1.u_macro/addr_in[0]``             158.4    235.2      2.5
``u_lane0.u_level8.u_macro/rd_out[60]``          ``u_lane0.u_level9_bank0.u_macro/addr_in[0]``             160.0    230.9      1.7
``g_lane1.u_lane1.u_level8.u_macro/rd_out[60]``  ``g_lane1.u_lane1.u_level9_bank1.u_macro/addr_in[0]``     183.2    273.7      2.6
``g_lane1.u_lane1.u_level8.u_macro/rd_out[60]``  ``g_lane1.u_lane1.u_level9_bank0.u_macro/addr_in[0]``     187.0    253.0      2.2
===============================================  =====================================================  ========  =======  =======

Level 9 to level 10
~~~~~~~~~~~~~~~~~~~

Setup at SS:

=====================================================  ======================================================  ========  =======  =======
start                                                  end                                                     slack ps  cell ps  wire ps
=====================================================  ======================================================  ========  =======  =======
``u_lane0.u_level9_bank1.u_macro/rd_out[53]``          ``u_lane0.u_level10_bank3.u_macro/addr_in[0]``              24.8    525.9     11.6
``u_lane0.u_level9_bank1.u_macro/rd_out[53]``          ``u_lane0.u_level10_bank2.u_macro/addr_in[0]``              25.0    525.9     10.9
``g_lane1.u_lane1.u_level9_bank1.u_macro/rd_out[45]``  ``g_lane1.u_lane1.u_level10_bank3.u_macro/addr_in[0]``      32.4    532.3      9.6
``g_lane1.u_lane1.u_level9_bank1.u_macro/rd_out[45]``  ``g_lane1.u_lane1.u_level10_bank2.u_macro/addr_in[0]``      32.8    532.3      9.1
``u_lane0.u_level9_bank0.u_macro/rd_out[53]``          ``u_lane0.u_level10_bank0.u_macro/addr_in[0]``              33.8    557.8     10.6
=====================================================  ======================================================  ========  =======  =======

Hold at FF:

=====================================================  ======================================================  ========  =======  =======
start                                                  end                                                     slack ps  cell ps  wire ps
=====================================================  ======================================================  ========  =======  =======
``g_lane1.u_lane1.u_level9_bank0.u_macro/rd_out[59]``  ``g_lane1.u_lane1.u_level10_bank1.u_macro/addr_in[0]``     177.3    267.4      6.9
``g_lane1.u_lane1.u_level9_bank0.u_macro/rd_out[59]``  ``g_lane1.u_lane1.u_level10_bank0.u_macro/addr_in[0]``     177.9    267.4      7.5
``u_lane0.u_level9_bank0.u_macro/rd_out[42]``          ``u_lane0.u_level10_bank2.u_macro/addr_in[0]``             180.4    257.2      8.5
``u_lane0.u_level9_bank0.u_macro/rd_out[42]``          ``u_lane0.u_level10_bank3.u_macro/addr_in[0]``             180.5    257.2      9.1
``g_lane1.u_lane1.u_level9_bank0.u_macro/rd_out[59]``  ``g_lane1.u_lane1.u_level10_bank2.u_macro/addr_in[0]``     184.7    256.6      6.6
=====================================================  ======================================================  ========  =======  =======

Level 10 to the descriptor banks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Setup at SS:

======================================================  =========================================================  ========  =======  =======
start                                                   end                                                        slack ps  cell ps  wire ps
======================================================  =========================================================  ========  =======  =======
``u_lane0.u_level10_bank3.u_macro/rd_out[1]``           ``u_lane0.u_descriptor.best_take$_DFF_P_/D``                   15.4    562.9      4.5
``g_lane1.u_lane1.u_level10_bank2.u_macro/rd_out[0]``   ``g_lane1.u_lane1.u_descriptor.best_take$_DFF_P_/D``           35.9    544.9      1.0
``g_lane1.u_lane1.u_level10_bank0.u_macro/rd_out[53]``  ``g_lane1.u_lane1.u_descriptor.best_equal$_DFF_P_/D``          81.8    470.4     11.8
``u_lane0.u_level10_bank3.u_macro/rd_out[56]``          ``u_lane0.u_descriptor.best_equal$_DFF_P_/D``                  86.0    485.0     10.9
``g_lane1.u_lane1.u_descriptor.best_take$_DFF_P_/QN``   ``g_lane1.u_lane1.u_descriptor_bank1.u_macro/addr_in[7]``      91.8    538.0     23.1
======================================================  =========================================================  ========  =======  =======

Hold at FF:

=========================================================  =========================================================  ========  =======  =======
start                                                      end                                                        slack ps  cell ps  wire ps
=========================================================  =========================================================  ========  =======  =======
``g_lane1.u_lane1.u_descriptor.best_prior[2]$_DFF_P_/QN``  ``g_lane1.u_lane1.u_descriptor_bank5.u_macro/addr_in[2]``      19.5     72.4     51.1
``u_lane0.u_descriptor.best_node[2]$_DFF_P_/QN``           ``u_lane0.u_descriptor_bank4.u_macro/addr_in[2]``              20.0    126.6      8.6
``g_lane1.u_lane1.u_descriptor.best_prior[2]$_DFF_P_/QN``  ``g_lane1.u_lane1.u_descriptor_bank4.u_macro/addr_in[2]``      20.2     72.4     49.3
``u_lane0.u_descriptor.best_node[4]$_DFF_P_/QN``           ``u_lane0.u_descriptor_bank0.u_macro/addr_in[4]``              22.4    131.9      5.3
``g_lane1.u_lane1.u_descriptor.best_node[6]$_DFF_P_/QN``   ``g_lane1.u_lane1.u_descriptor_bank4.u_macro/addr_in[6]``      23.2    112.9     11.7
=========================================================  =========================================================  ========  =======  =======

Crossing bound
~~~~~~~~~~~~~~

Setup at SS:

===================================================  ===================================================  ========  =======  =======
start                                                end                                                  slack ps  cell ps  wire ps
===================================================  ===================================================  ========  =======  =======
``u_token_fifo.g_entry[1].entry_q[142]$_DFF_P_/QN``  ``u_fault_router.configure_select_q[13]$_DFF_P_/D``     238.9    389.6     37.5
``u_token_fifo.g_entry[1].entry_q[142]$_DFF_P_/QN``  ``u_fault_router.configure_select_q[14]$_DFF_P_/D``     243.1    386.4     37.3
``u_token_fifo.g_entry[1].entry_q[142]$_DFF_P_/QN``  ``u_fault_router.configure_select_q[15]$_DFF_P_/D``     243.5    386.3     37.1
``u_token_fifo.g_entry[1].entry_q[142]$_DFF_P_/QN``  ``u_fault_router.configure_select_q[9]$_DFF_P_/D``      245.5    393.9     25.4
``u_token_fifo.g_entry[1].entry_q[142]$_DFF_P_/QN``  ``u_fault_router.configure_select_q[34]$_DFF_P_/D``     246.0    387.1     32.3
===================================================  ===================================================  ========  =======  =======

Hold at FF:

none

Reset
~~~~~

Setup at SS:

========================================  ============================================  ========  =======  =======
start                                     end                                           slack ps  cell ps  wire ps
========================================  ============================================  ========  =======  =======
``u_reset_sync.router_rst_q$_DFF_P_/QN``  ``u_fault_router.snap_q[17]$_SDFFE_PP0P_/D``      87.8    516.8     30.4
``u_reset_sync.router_rst_q$_DFF_P_/QN``  ``u_fault_router.snap_q[32]$_SDFFE_PP0P_/D``      91.4    517.6     34.7
``u_reset_sync.router_rst_q$_DFF_P_/QN``  ``u_fault_router.snap_q[27]$_SDFFE_PP0P_/D``      91.5    517.3     35.2
``u_reset_sync.router_rst_q$_DFF_P_/QN``  ``u_fault_router.snap_q[13]$_SDFFE_PP0P_/D``      92.5    547.0     28.4
``u_reset_sync.router_rst_q$_DFF_P_/QN``  ``u_fault_router.snap_q[7]$_SDFFE_PP0P_/D``       93.8    529.6     21.8
========================================  ============================================  ========  =======  =======

Hold at FF:

=============================================  ==================================================================  ========  =======  =======
start                                          end                                                                 slack ps  cell ps  wire ps
=============================================  ==================================================================  ========  =======  =======
``u_reset_sync.rst_sync_stage1_q$_DFF_P_/QN``  ``u_reset_sync.rst_sync_stage2_q$_DFF_P_/D``                            16.8     51.9      1.1
``hresetn``                                    ``u_ahb_slave.stage_pending_q$_SDFF_PP0_/D``                            18.3     49.7      1.2
``u_reset_sync.rst_sync_stage2_q$_DFF_P_/QN``  ``u_reset_sync.rst_trunk_q$_DFF_P_/D``                                  19.5     32.2      0.3
``u_reset_sync.lane0_rst_q$_DFF_P_/QN``        ``u_lane0.g_flop_level[2].u_tree_level.u_step.valid[1]$_DFF_P_/D``      26.4     66.2      4.0
``hresetn``                                    ``u_ahb_slave.rdata_q[3]$_SDFFE_PP0P_/D``                               28.5     59.5      1.4
=============================================  ==================================================================  ========  =======  =======

Input cones
-----------

For every input of the request, fault, AHB-Lite and reset groups, the SS
session traces forward through combinational arcs to the first pins with a
setup check (register data pins, clock gate enables and macro inputs). It
counts the cells on the way and the registers reached through any cell other
than a buffer or an inverter, and writes them to ``build/paths/cones.tsv``.

.. list-table::
   :header-rows: 1

   * - port
     - cells, r4
     - registers and gates reached, r4
     - cells, r5
     - registers reached, r5
   * - ``req_valid[0]``, ``req_valid[1]``
     - 447, 370
     - 141 and a clock gate
     - 4, 7
     - 1
   * - ``req_data[97:0]``, ``req_data[225:128]``
     - 2 to 9
     - 1 or 2
     - 2 to 7
     - 1
   * - ``flt_ready``
     - 34
     - 25
     - 8
     - 2
   * - ``ahb_sel``, ``ahb_addr[0]``
     - 88, 143
     - 41
     - 81, 133
     - 41
   * - ``ahb_wdata[0]``
     - 39
     - 22
     - 34
     - 22
   * - ``hresetn``
     - 319
     - 247
     - 298
     - 247

On r4 each ``req_valid[n]`` selected between request and token for the whole
input register of its lane (the 128-bit word, the 12-bit index and the
request flag, 141 flops) and enabled its payload clock gate, so the block's
worst setup path started there and spent 306.8 ps in cells. ``flt_ready``
reached the 25 flops of the handshake. Since ``073a6a1`` the word is taken
whenever the slot is ready, so ``req_valid[n]`` passes the AND with
``req_ready_q`` into the request flag alone, and each ``req_data`` bit passes
one select, driven by a register, into its own flop. ``flt_ready`` reaches
``flt_valid_q`` and ``advance_q``.

The AHB-Lite inputs still fan out: the address phase is taken on ``ahb_sel``,
``ahb_trans[1]`` and ``ahb_ready`` together, as the protocol defines it, into
41 registers, and ``hresetn`` is the synchronous reset of the 247 ``hclk``
registers of the table port. Both have over 500 ps of setup at ``hclk``
(the AHB-Lite group above), so they were left as they are. The unread inputs
reach no register, and ``core_rst_n`` passes one buffer to the first stages
of its two synchronisers.

Not covered: the ``shift`` mode, the TT corner, setup at FF and hold at SS,
and the descriptor banks' write data pins. SRAM slack rests on the macros'
typical views with 10% derates, so every SRAM step is an estimate.
