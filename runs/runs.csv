run,date,level,stage reached,setup WNS (ns),TNS (ns),hold WNS (ns),overflow,DRC count,cell area (um2),sign-off setup WNS (ns),sign-off hold WNS (ns)
tile-outline-1,2026-12-25,prach_tile,global route,,,,76,,,,
tile-outline-2,2026-12-25,prach_tile,final,0.422,0,0.044,0,0,432464,,
block-tile-cts-views,2026-12-25,grazer_prach,final,-4.1,-191,-0.08,0,0,,,
block-first,2026-12-25,grazer_prach,final,-4.032,-217.6,-0.151,0,0,4599662,,
tile-outline-3,2026-12-25,prach_tile,final,0.497,0,0.049,0,0,431865,,
block-channel-160,2026-12-25,grazer_prach,global route,0.072,0,0.047,1130,,,,
block-channel-240,2026-12-25,grazer_prach,final,-2.305,-10.859,-0.183,0,,5436460,,
block-late-hold,2026-12-25,grazer_prach,detailed route,-0.204,-0.219,0.077,0,0,5449454,,
block-metal5-fit,2026-12-25,grazer_prach,final,0.072,0,-0.199,0,0,5456839,,
block-hold-eco-trial,2026-12-25,grazer_prach,post-route repair,0.192,0,0.028,,0,,,
block-sram-taps,2026-12-26,grazer_prach,final,-1.374,,0.045,0,0,,,
block-leaf-moves,2026-12-26,grazer_prach,final,-0.959,-1.218,0.050,0,0,,,
block-far-sinks,2026-12-26,grazer_prach,post-route repair,-1.656,-5.921,-0.849,0,,,,
block-sizing,2026-12-26,grazer_prach,final,0.088,0,0.014,0,0,,,
block-clock-sinks,2026-12-26,grazer_prach,final,0.062,0,0.021,0,0,,,
tile-port-diodes,2026-12-26,prach_tile,final,0.462,0,0.047,0,0,432181,,
tile-clock-tree-cts,2026-12-26,prach_tile,clock tree,0.029,0,0.068,,,425912,,
tile-clock-tree,2026-12-26,prach_tile,final,0.428,0,0.039,0,0,428191,,
block-clock-tree-trial-9,2026-12-26,grazer_prach,global route,0.005,0,0.091,0,,5424673,,
block-clock-tree,2026-12-26,grazer_prach,global route,0.079,0,0.091,0,,5427923,,
tile-tree-and-diodes,2026-12-26,prach_tile,final,0.478,0,0.049,0,0,428558,,
block-kept-registers,2026-12-26,grazer_prach,final,1.059,0,0.040,0,0,5430924,,
block-clock-fanout,2026-12-26,grazer_prach,final,1.011,0,0.045,0,0,5437951,,
release-1.0-e0d02b7,2026-12-26,prach_tile,final,0.478,0,0.049,0,0,428558,,
release-1.0-e0d02b7,2026-12-26,grazer_prach,final,1.011,0,0.045,0,0,5437951,,
release-1.0-bcc8691,2026-12-26,prach_tile,final,0.478,0,0.049,0,0,428558,0.197,0.037
release-1.0-bcc8691,2026-12-26,grazer_prach,final,1.011,0,0.045,0,0,5437951,0.685,0.047
dev-1.1-b2d6c79,2026-12-27,prach_tile,final,0.425,0,0.051,0,0,,,
dev-1.1-6acd9dd,2026-12-27,prach_tile,final,0.387,0,0.041,0,0,447389,,
dev-1.1-6acd9dd,2026-12-27,grazer_prach,final,0.752,0,0.048,0,0,,,
dev-1.1-ff7ef92,2026-12-27,grazer_prach,final,0.720,0,0.056,0,0,5442294,,
release-1.1-f97003e,2026-12-27,prach_tile,final,0.387,0,0.041,0,0,447389,0.102,0.030
release-1.1-f97003e,2026-12-27,grazer_prach,final,0.720,0,0.056,0,0,5442294,0.318,0.054
dev-1.2-fca16fb,2026-12-27,grazer_prach,final,0.720,0,0.056,0,0,5442294,,
release-1.2-efbbcb3,2026-12-27,prach_tile,final,0.387,0,0.041,0,0,447389,0.102,0.030
release-1.2-efbbcb3,2026-12-27,grazer_prach,final,0.720,0,0.056,0,0,5442294,0.318,0.054
tile-1.3-T1,2026-12-27,prach_tile,final,-0.568,-5.364,0.046,,,448848,,
tile-1.3-T2,2026-12-27,prach_tile,final,0.373,0,0.054,,0,448226,,
tile-1.3-T3,2026-12-27,prach_tile,final,0.097,0,0.044,,,446972,,
block-1.3-b1,2026-12-27,grazer_prach,final,0.467,0,0.051,,,5452653,,
tile-1.3-D1-9a1f951,2026-12-27,prach_tile,global route,,,,,,,,
tile-1.3-D2,2026-12-27,prach_tile,final,0.269,0,0.046,,,447906,0.269,0.046
tile-1.3-T5,2026-12-27,prach_tile,final,0.265,0,0.053,,,447500,,
tile-1.3-T6,2026-12-27,prach_tile,final,0.150,0,0.043,,,447166,,
tile-1.3-T7a,2026-12-27,prach_tile,final,0.242,0,0.050,,,447627,,
tile-1.3-R3-4537304,2026-12-27,prach_tile,final,0.140,0,0.043,,,447284,,
release-1.3-517f4eb,2026-12-27,prach_tile,final,0.269,0,0.046,0,0,447906,0.269,0.046
release-1.3-517f4eb,2026-12-27,grazer_prach,final,0.540,0,0.059,0,0,5460511,0.540,0.059
tile-1.3-T9,2026-12-27,prach_tile,final,0.286,0,0.050,0,,441935,0.287,0.050
tile-1.3-T10,2026-12-28,prach_tile,final,0.194,0,0.047,,,441808,0.194,0.048
tile-1.3-T11,2026-12-28,prach_tile,final,0.256,0,0.049,,,443173,0.256,0.049
tile-1.3-T12,2026-12-28,prach_tile,final,0.236,0,0.043,,,441761,0.237,0.043
tile-1.3-T13a,2026-12-28,prach_tile,final,0.257,0,0.043,,,440075,0.257,0.043
tile-1.3-T13b,2026-12-28,prach_tile,final,0.217,0,0.043,,,438410,0.218,0.044
tile-1.3-T13c,2026-12-28,prach_tile,final,0.246,0,0.042,,,436895,0.247,0.042
release-1.3-0785f0c,2026-12-28,prach_tile,final,0.257,0,0.043,0,0,440075,0.257,0.043
release-1.3-0785f0c,2026-12-28,grazer_prach,final,0.431,0,0.055,0,0,5459760,0.431,0.055
tile-1.3-T14,2026-12-28,prach_tile,detailed route,0.170,0,0.056,,,438468,,
tile-1.3-T15,2026-12-28,prach_tile,clock tree,,,,,,,
tile-1.4-fill,2026-12-28,prach_tile,GDS fill,0.257,0,0.043,,0,440075,0.257,0.043
block-1.4-fill,2026-12-28,grazer_prach,GDS fill,0.431,0,0.055,,28,,0.431,0.055
release-1.4-7665b66,2026-12-29,prach_tile,GDS fill,0.257,0,0.043,0,0,440075,0.257,0.043
release-1.4-7665b66,2026-12-29,grazer_prach,GDS fill,0.431,0,0.055,0,28,5459760,0.431,0.055
release-1.5-3e9afcf,2026-12-30,prach_tile,GDS fill,0.257,0,0.043,0,0,440075,0.257,0.043
release-1.5-3e9afcf,2026-12-30,grazer_prach,GDS fill,0.625,0,0.051,0,28,,0.625,0.051
release-1.6-5b34888,2026-12-30,prach_tile,GDS fill,0.257,0,0.043,0,0,440075,0.257,0.043
release-1.6-5b34888,2026-12-30,grazer_prach,GDS fill,0.216,0,0.051,0,28,,0.216,0.051
release-1.7-af76b50,2026-12-31,prach_tile,GDS fill,0.257,0,0.043,0,0,440075,0.257,0.043
release-1.7-af76b50,2026-12-31,grazer_prach,GDS fill,0.063,0,0.052,0,28,725980,0.063,0.052
release-1.8-a0599ca,2026-12-31,prach_tile,GDS fill,0.257,0,0.043,0,0,440075,0.257,0.043
release-1.8-a0599ca,2026-12-31,grazer_prach,GDS fill,0.610,0,0.056,0,28,724428,0.610,0.056
release-1.9-5793c75,2026-12-31,prach_tile,GDS fill,0.257,0,0.043,0,0,440075,0.257,0.043
release-1.9-5793c75,2026-12-31,grazer_prach,GDS fill,0.417,0,0.028,0,28,719923,0.417,0.029
