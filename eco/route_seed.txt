# Generated from the rounds files that eco/route.tcl wrote in runs r17 and
# r18: the held nets that their routing rounds showed to the router as
# ordinary wires ("show") and the held net that they freed and routed again
# ("free") after DRT-1231. eco/route.tcl reads it before the build's own
# rounds file.
show _00002_
show _00012_
show _00024_
show _02583_
show _02595_
show _02599_
show _02731_
show _02736_
show _02739_
show _02752_
show _02754_
show _02819_
show _07853_
show _08175_
show _08605_
show _08612_
show _08650_
show _08687_
show _08688_
show _08689_
show _08692_
show _08719_
show _08922_
show _09149_
show _09183_
show _09227_
show _09228_
show _09229_
show _09308_
show _09310_
show _09328_
show _09330_
show _09333_
show _10333_
show _10454_
show _10490_
show _10982_
show _11033_
show _11047_
show _11054_
show _11717_
show _13162_
show _13165_
show _13279_
show _14151_
show _15576_
show _16557_
show _17214_
show _17215_
show _17272_
show _17280_
show _17294_
show _18543_
show _28104_
show _28108_
show _28126_
show _28468_
show _28469_
show _28470_
show _30632_
show _30639_
show _30694_
show _30708_
show _30717_
show _30783_
show _30784_
show _30785_
show _30786_
show _31832_
show _31844_
show _31905_
show _31911_
show _31936_
show _31943_
show _31956_
show _31958_
show _31972_
show _31990_
show _32002_
show _32059_
show _37876_
show _37887_
show _37906_
show _37916_
show _37930_
show _38004_
show _40001_
show _40392_
show _40434_
show _41256_
show _41485_
show _41759_
show _41778_
show _42142_
show _42143_
show _42537_
show _43452_
show _43453_
show _43510_
show _43526_
show _43626_
show _44014_
show _44034_
show _44046_
show _44048_
show _44669_
show _45116_
show _45125_
show _46213_
show _46934_
show _47789_
show _47802_
show _47864_
show _47866_
show _47869_
show _47927_
show _48031_
show _48096_
show _48565_
show _48573_
show clknet_4_12__leaf_clk_regs
show clknet_leaf_16_clk_regs
show clknet_leaf_22_clk_regs
show clknet_leaf_80_clk_regs
show net10299
show net10319
show net10334
show net10344
show net10352
show net10358
show net10434
show net10506
show net10777
show net16625
show net16999
show net17005
show net17022
show net17164
show net1976
show net4501
show net5071
show net5426
show net5506
show net7006
show net7116
show net7123
show net7127
show net7192
show net7373
show net7379
show net7429
show net7447
show net7455
show net7475
show net7534
show net7536
show net7542
show net7550
show net7579
show net7581
show net7600
show net7606
show net7609
show net7613
show net7642
show net7666
show net7708
show net7712
show net7728
show net7748
show net7778
show net7819
show net7830
show net7834
show net7854
show net7894
show net7926
show net8013
show net8287
show net8288
show net8289
show net8349
show net8381
show net8415
show net8435
show net8452
show net8454
show net8462
show net8467
show net8471
show net8473
show net8478
show net8493
show net8502
show net8504
show net9751
show net9776
show u_cand_w0.bist_sel
show {hash_word\[49\]}
show {hash_word\[58\]}
show {hash_word\[59\]}
show {hash_word\[61\]}
show {read_records\[101\]}
show {read_records\[184\]}
show {read_records\[211\]}
show {read_records\[77\]}
show {read_records\[92\]}
show {slot_word\[55\]}
show {slot_word\[56\]}
show {slot_word\[57\]}
free net4457
