run,level,rtl,stage,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,std_cell_area_um2,cells,record
slice-01,ete_slice,stand-in,floorplan,,,,,,,,slice-01-grid-hang.rst
slice-02,ete_slice,stand-in,resize,,,,,,,,slice-02-sram-capacitance.rst
slice-03,ete_slice,rtl f5d154c,3_place,-2.459,-977.9,-0.674,,,486978,23861,slice-03-placement-repair.rst
slice-04,ete_slice,rtl f5d154c,3_place,-0.006,-0.0,-0.666,,,486978,23861,slice-03-placement-repair.rst
slice-05,ete_slice,rtl f5d154c,3_place,-0.026,-0.0,-0.682,,,487656,23964,top-01-strap-phase.rst
top-01,ete_top,stand-in,3_place,-0.687,-1.9,-0.372,,,,,top-01-strap-phase.rst
top-02,ete_top,rtl c05a1da,3_place,-0.454,-16.4,-0.612,,,376180,20448,top-02-first-placement.rst
slice-06,ete_slice,rtl 44e6e55,3_place,0.025,0.0,-0.279,,,,18925,slice-04-shared-ties.rst
slice-07,ete_slice,rtl 44e6e55,5_1_grt,,,,259,,,,slice-05-parser-band.rst
slice-08,ete_slice,rtl 44e6e55,3_place,-0.007,-0.1,-0.274,,,435754,18949,slice-05-parser-band.rst
slice-09,ete_slice,rtl 44e6e55,4_cts,-0.065,-0.8,0.051,,,542025,21641,slice-05-parser-band.rst
top-03,ete_top,rtl 44e6e55,3_place,-0.316,-2.2,-0.254,,,,18330,top-03-reset-and-port-rows.rst
top-04,ete_top,rtl 44e6e55,3_place,-0.123,-3.1,-0.252,,,362528,18347,top-03-reset-and-port-rows.rst
slice-10,ete_slice,rtl 44e6e55,5_1_grt,-0.674,-46.5,-0.245,0,,544133,21909,slice-05-parser-band.rst
slice-11,ete_slice,rtl 44e6e55,5_2_route (stopped),,,,0,7208,544133,21909,slice-06-detailed-route.rst
slice-12,ete_slice,rtl 44e6e55,5_1_grt (stopped),,,,391,,,,slice-07-turned-macros.rst
slice-13,ete_slice,rtl 44e6e55,5_1_grt (trial),,,,0,,,,slice-07-turned-macros.rst
top-05,ete_top,rtl 44e6e55,4_cts,,,,,,471044,21979,top-04-clock-tree.rst
slice-14,ete_slice,rtl 44e6e55,3_place,-0.067,-0.2,-0.124,,,438270,19108,slice-07-turned-macros.rst
slice-15,ete_slice,rtl 44e6e55,4_cts,-0.616,-2.6,0.027,,,534762,21741,slice-07-turned-macros.rst
slice-16,ete_slice,rtl 44e6e55,5_1_grt,-0.435,-10.7,-0.007,0,,535188,21816,slice-07-turned-macros.rst
slice-17,ete_slice,rtl 44e6e55,5_2_route (stopped),,,,0,78,535188,21816,slice-07-turned-macros.rst
slice-18,ete_slice,rtl 44e6e55,6_final,-0.737,-2.2,-0.001,0,0,,,slice-08-first-gds.rst
slice-19,ete_slice,rtl ee63745,5_1_grt,-0.806,-12.2,-0.124,0,,,22160,slice-08-first-gds.rst
slice-20,ete_slice,rtl ee63745,5_1_grt (failed),,,,15,,,22656,slice-08-first-gds.rst
slice-21,ete_slice,rtl ee63745,5_1_grt (failed),,,,9,,,22160,slice-08-first-gds.rst
slice-22,ete_slice,rtl ee63745,5_1_grt,-0.220,-3.1,-0.085,0,,,,slice-08-first-gds.rst
top-06,ete_top,rtl 44e6e55,4_cts,-0.750,-1.3,-0.017,,,445622,20884,top-05-clock-trunk.rst
top-07,ete_top,rtl 44e6e55,5_1_grt,-0.971,-116.5,-0.346,0,,450477,21268,top-05-clock-trunk.rst
top-08,ete_top,rtl 21349dd,4_cts,-0.547,-22.5,-0.010,,,,,top-05-clock-trunk.rst
top-09,ete_top,rtl 21349dd,5_1_grt,-0.271,-14.8,-0.564,0,,,,top-05-clock-trunk.rst
slice-23,ete_slice,rtl ee63745,6_final (base),-0.455,,-0.038,0,1,546360,22302,slice-08-first-gds.rst
slice-24,ete_slice,rtl ee63745,6_final (eco),-1.441,-6.8,0.010,0,0,548308,,slice-08-first-gds.rst
top-10,ete_top,rtl 21349dd,6_final (eco),-0.565,-1.4,-0.045,0,,478200,23980,top-06-first-route.rst
slice-25,ete_slice,rtl ee63745,5_1_grt,-0.216,-0.4,0.021,0,,,,slice-09-repair-along-guides.rst
slice-25,ete_slice,rtl ee63745,6_final (eco; flow extraction),-0.799,-12.7,0.040,,0,,,slice-09-repair-along-guides.rst
slice-26,ete_slice,rtl ee63745,5_1_grt,0.070,0.0,-0.018,0,,,,slice-09-repair-along-guides.rst
slice-26,ete_slice,rtl ee63745,6_final (eco),-0.262,-0.3,0.029,0,0,563250,22984,slice-09-repair-along-guides.rst
slice-27,ete_slice,rtl ee63745,6_final (eco; clean checkout),-1.441,-6.8,0.010,0,0,548308,22452,top-07-clean-checkout.rst
top-11,ete_top,rtl 21349dd,6_final (eco; clean checkout),-0.383,-4.6,-0.134,0,0,478853,24008,top-07-clean-checkout.rst
top-12,ete_top,rtl 21349dd,5_1_grt,-1.082,-122.7,-2.934,0,,,,top-08-spine-margins.rst
top-12,ete_top,rtl 21349dd,6_final (eco),-0.288,-0.5,-0.037,0,0,499690,24959,top-08-spine-margins.rst
slice-28,ete_slice,rtl ee63745,4_cts,0.470,,,,,,,slice-09-repair-along-guides.rst
top-13,ete_top,rtl 21349dd,6_final (eco),-0.137,-0.2,0.042,0,0,489160,,top-08-spine-margins.rst
top-14,ete_top,rtl 21349dd,5_4_eco (flow; stopped),-1.995,-246.9,-0.483,,,,,top-08-spine-margins.rst
slice-29,ete_slice,rtl ee63745,6_final (eco),-0.023,-0.0,0.036,0,0,547990,,slice-09-repair-along-guides.rst
slice-30,ete_slice,rtl ee63745,5_1_grt,0.155,0.0,0.018,0,,,,slice-10-freeze-outline.rst
slice-30,ete_slice,rtl ee63745,6_final (eco),0.130,0.0,0.036,0,0,547551,22400,slice-10-freeze-outline.rst
top-15,ete_top,rtl 21349dd,4_cts,,,,,,,,top-09-freeze-outline.rst
top-15,ete_top,rtl 21349dd,5_1_grt (failed),,,,134,,,,top-09-freeze-outline.rst
top-16,ete_top,rtl 21349dd,5_1_grt (failed),,,,37,,,,top-09-freeze-outline.rst
top-17,ete_top,rtl 21349dd,5_1_grt (failed),,,,21,,,,top-09-freeze-outline.rst
top-18,ete_top,rtl 21349dd,5_1_grt,-0.300,-0.3,-0.300,0,,,,top-09-freeze-outline.rst
slice-31,ete_slice,rtl ee63745,6_final (eco; clean checkout),0.130,0.0,0.036,0,0,547551,22400,top-10-clean-freeze.rst
top-19,ete_top,rtl 21349dd,6_final (eco; clean checkout),-0.280,-0.3,0.008,0,0,489940,25246,top-10-clean-freeze.rst
top-20,ete_top,rtl 21349dd,5_1_grt,-0.174,-5.3,,0,,,,top-11-metal5-clock-split.rst
top-20,ete_top,rtl 21349dd,6_final (eco; slice-31's views),0.388,0.0,0.034,0,,,,top-11-metal5-clock-split.rst
slice-32,ete_slice,rtl ee63745,5_1_grt,-0.149,-0.1,0.032,0,,,,top-11-metal5-clock-split.rst
slice-32,ete_slice,rtl ee63745,6_final (eco; clean checkout),-0.047,-0.0,0.028,0,,,,top-11-metal5-clock-split.rst
top-21,ete_top,rtl 21349dd,5_1_grt,0.146,0.0,,0,,,,top-11-metal5-clock-split.rst
top-21,ete_top,rtl 21349dd,6_final (eco; slice-31's views),0.189,0.0,0.046,0,,,,top-11-metal5-clock-split.rst
slice-33,ete_slice,rtl ee63745,5_1_grt,0.155,0.0,0.018,0,,,,top-11-metal5-clock-split.rst
slice-33,ete_slice,rtl ee63745,6_final (eco; clean checkout),0.037,0.0,0.024,0,0,547460,22395,top-11-metal5-clock-split.rst
top-22,ete_top,rtl 21349dd,5_1_grt,0.174,0.0,,0,,,,top-11-metal5-clock-split.rst
top-22,ete_top,rtl 21349dd,6_final (eco; clean checkout),0.438,0.0,0.029,0,0,498330,25500,top-11-metal5-clock-split.rst
top-23,ete_top,rtl 21349dd,6_final (eco; slice-31's views; trial),0.278,0.0,-0.087,0,,,,top-11-metal5-clock-split.rst
top-24,ete_top,rtl 21349dd,5_route (slice-31's views; trial; its last repair stopped on EST-0104),0.187,0.0,-0.251,0,,,,top-12-eco-rounds.rst
top-25,ete_top,rtl 21349dd,6_final (eco on top-24's route; trial),-0.038,-0.038,-0.036,0,,,,top-12-eco-rounds.rst
top-26,ete_top,rtl 21349dd,6_final (eco in two rounds on top-24's route; trial),0.355,0.0,0.051,0,,,,top-12-eco-rounds.rst
slice-34,ete_slice,rtl ee63745,6_final (eco; clean checkout),0.037,0.0,0.024,0,0,547459,22395,top-12-eco-rounds.rst
top-27,ete_top,rtl 21349dd,5_1_grt,0.427,0.0,0.005,0,,,,top-12-eco-rounds.rst
top-27,ete_top,rtl 21349dd,6_final (eco in two rounds; clean checkout),0.424,0.0,0.052,0,0,501206,25686,top-12-eco-rounds.rst
top-28,ete_top,rtl 21349dd,6_final (third round of the last repair on top-27's route; trial),0.378,0.0,0.050,0,,,,top-12-eco-rounds.rst
top-29,ete_top,rtl 21349dd,6_final (both fixes of the branch next in two rounds on top-27's route; trial),0.641,0.0,0.050,0,,,,top-12-eco-rounds.rst
top-30,ete_top,rtl 21349dd,6_final (the branch next at d53c0f4 in two rounds on top-27's route; trial),0.691,0.0,0.050,0,,,,top-12-eco-rounds.rst
slice-35,ete_slice,rtl ee63745,6_final (eco; clean checkout at 3e091da; identical to slice-34),0.037,0.0,0.024,0,0,547459,22395,top-12-eco-rounds.rst
top-31,ete_top,rtl 21349dd,5_1_grt,0.121,0.0,-0.432,0,,,,top-12-eco-rounds.rst
top-31,ete_top,rtl 21349dd,6_final (eco in two rounds with the capacitance and pin-driver fixes; clean checkout at 3e091da),0.691,0.0,0.050,0,0,501547,25707,top-12-eco-rounds.rst
slice-36,ete_slice,rtl ee63745,5_1_grt,0.245,0.0,0.004,0,,,,cells-01-growth.rst
slice-36,ete_slice,rtl ee63745,6_final (eco; no clock dummy loads; clean checkout at db6b7b1),0.024,0.0,0.047,0,0,544585,21935,cells-01-growth.rst
top-32,ete_top,rtl 21349dd,5_1_grt,0.083,0.0,-1.377,0,,,,cells-01-growth.rst
top-32,ete_top,rtl 21349dd,6_final (eco in two rounds; no clock dummy loads; clean checkout at db6b7b1),0.420,0.0,0.049,0,0,497449,25465,cells-01-growth.rst
slice-37,ete_slice,rtl ee63745,6_final (eco; no clock dummy loads; clean checkout at 2664ba8; same DEF as slice-36),0.024,0.0,0.047,0,0,544585,21935,cells-01-growth.rst
top-33,ete_top,rtl 21349dd,5_1_grt,0.035,0.0,-0.663,0,,,,cells-01-growth.rst
top-33,ete_top,rtl 21349dd,6_final (eco in two rounds; no clock dummy loads; a diode at each slice input; clean checkout at 2664ba8),0.162,0.0,0.050,0,0,499740,25637,cells-01-growth.rst
slice-38,ete_slice,rtl ee63745,6_final (eco; clean checkout at 6e98e08; identical to slice-35),0.037,0.0,0.024,0,0,547459,22395,top-12-eco-rounds.rst
top-34,ete_top,rtl 21349dd,5_1_grt,0.121,0.0,-0.432,0,,,,top-12-eco-rounds.rst
top-34,ete_top,rtl 21349dd,6_final (eco in two rounds; clean checkout at 6e98e08; identical to top-31),0.691,0.0,0.050,0,0,501547,25707,top-12-eco-rounds.rst
slice-39,ete_slice,rtl ee63745,6_final (eco; no clock dummy loads; clean checkout at 82d3989; identical to slice-37),0.024,0.0,0.047,0,0,544585,21935,top-12-eco-rounds.rst
top-35,ete_top,rtl 21349dd,5_1_grt,0.035,0.0,-0.663,0,,,,top-12-eco-rounds.rst
top-35,ete_top,rtl 21349dd,6_final (eco in two rounds; no clock dummy loads; a diode at each slice input; clean checkout at 82d3989; identical to top-33),0.162,0.0,0.050,0,0,499740,25637,top-12-eco-rounds.rst
slice-40,ete_slice,rtl ee63745,6_final (eco; clean checkout at c7a7e46; sign-off figures of slice-39),0.024,0.0,0.047,0,0,544585,21935,top-13-tap-balance.rst
top-36,ete_top,rtl 21349dd,5_1_grt,0.035,0.0,-0.663,0,,,,top-13-tap-balance.rst
top-36,ete_top,rtl 21349dd,6_final (eco in two rounds; taps balanced again on the extraction; clean checkout at c7a7e46; one antenna violation),0.191,0.0,0.044,0,0,500938,25726,top-13-tap-balance.rst
top-37,ete_top,rtl 21349dd,6_final (top-36 with the antenna split applied by a scratch driver; no clean checkout),0.190,0.0,0.044,0,0,500969,25731,top-13-tap-balance.rst
slice-41,ete_slice,rtl ee63745,6_final (eco; clean checkout at db71886; final DEF identical to slice-39's; sign-off figures of slice-39),0.024,0.0,0.047,0,0,544585,21935,top-13-tap-balance.rst
top-38,ete_top,rtl 21349dd,5_1_grt,0.035,0.0,-0.663,0,,,,top-13-tap-balance.rst
top-38,ete_top,rtl 21349dd,6_final (eco in two rounds; taps balanced again on the extraction; one antenna net split by a buffer; clean checkout at db71886),0.191,0.0,0.044,0,0,500952,25728,top-13-tap-balance.rst
slice-42,ete_slice,rtl ee63745,6_final (release 1.0; eco; clean checkout at e2d3909; final DEF identical to slice-41's),0.024,0.0,0.047,0,0,544585,21935,release-1.0.txt
top-39,ete_top,rtl 21349dd,5_1_grt,0.035,0.0,-0.663,0,,,,release-1.0.txt
top-39,ete_top,rtl 21349dd,6_final (release 1.0; eco in two rounds; clean checkout at e2d3909; final DEF identical to top-38's),0.191,0.0,0.044,0,0,500952,25728,release-1.0.txt
slice-43,ete_slice,rtl ee63745,6_final (tree leaves buf_4 and branches buf_8 throughout; eco; the flow's figures; signoff failed clocks on 245.62 ps of clock slew),0.280,0.0,0.031,0,,,,power-02-clock-plan.rst
slice-44,ete_slice,rtl ee63745,5_1_grt,0.297,0.0,0.020,0,,,,power-02-clock-plan.rst
slice-44,ete_slice,rtl ee63745,6_final (tree sized by level and span; macros clocked early; eco; clean checkout at 94b8370),0.405,0.0,0.051,0,0,499067,21945,power-02-clock-plan.rst
top-40,ete_top,rtl 21349dd,5_1_grt,0.300,,-0.243,0,,,,power-02-clock-plan.rst
top-40,ete_top,rtl 21349dd,5_4_eco (first round of the last repair; the second round crashed the tool; no GDS),0.529,,0.029,,,,,power-02-clock-plan.rst
top-41,ete_top,rtl 21349dd,none (build at 2b7a1a1 lost when the session ended; no figures),,,,,,,,power-02-clock-plan.rst
slice-45,ete_slice,rtl 89f3d45,5_1_grt,0.224,0.0,-0.092,0,,,,slice-45-late-answers.rst
slice-45,ete_slice,rtl 89f3d45,6_final (late membership answers held; eco; fresh clone of 89f3d45; sign-off passed all but record),0.331,0.0,0.037,0,0,520508,22988,slice-45-late-answers.rst
top-42,ete_top,rtl 89f3d45,5_1_grt,-0.365,-24.471,-1.190,0,,,,slice-45-late-answers.rst
top-42,ete_top,rtl 89f3d45,6_final (eco in two rounds; sign-off failed hold at u_slice3/bm_bytes[1]),0.292,0.0,-0.039,0,0,463142,25393,slice-45-late-answers.rst
slice-46,ete_slice,rtl 89f3d45,6_final (release 1.1; fresh clone of 6959311; final DEF identical to slice-45's),0.331,0.0,0.037,0,0,520508,22988,release-1.1.txt
top-43,ete_top,rtl 89f3d45,5_1_grt,-0.365,-24.471,-1.190,0,,,,release-1.1.txt
top-43,ete_top,rtl 89f3d45,6_final (release 1.1; eco in two rounds with buf_2 fallback; fresh clone of 6959311),0.235,0.0,0.043,0,0,463205,25397,release-1.1.txt
top-44,ete_top,rtl 89f3d45,5_1_grt (trial: configuration request registers packed beside the spine; from top-43's placement inputs),-0.466,-4.483,-0.656,0,,,,top-44-request-registers.rst
top-44,ete_top,rtl 89f3d45,6_final (trial; sign-off failed electrical on the request clock root's fanout of 16),0.334,0.0,0.051,0,0,460428,25291,top-44-request-registers.rst
top-45,ete_top,rtl 89f3d45,5_1_grt (trial: top-44 with tree nets cut to 8 loads),-0.570,-5.816,-0.585,0,,,,top-44-request-registers.rst
top-45,ete_top,rtl 89f3d45,6_final (trial; sign-off passed but record; port skew 0.484 ns of 0.5; not adopted),0.242,0.0,0.025,0,0,461589,25371,top-44-request-registers.rst
