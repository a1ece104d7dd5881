Testbench run +test=config +seed=4 with the release 1.1 checks on release 1.0's RTL

[2469] config: hit of four words cutting a packet, back to back and after idle cycles
[2507] ERROR config: four-word hit cutting a packet after 1 words, 0 idle cycles: cause 4 event presented at edge 6 and transferred at 7, expected 5 and 6
[2507] ERROR config: four-word hit cutting a packet after 1 words, 0 idle cycles: word 3 of the hit transferred at edge 11, after edge 10
[2507] config: four-word hit cutting a packet after 1 words, 0 idle cycles: last word transferred at edge 11
[2708] config: hit of four words right behind a hit cutting a packet, on an idle block
[2747] ERROR config: one-word hit cutting a packet after 1 words, 0 idle cycles: cause 4 event presented at edge 6 and transferred at 7, expected 5 and 6
[2747] ERROR config: four-word hit behind a hit cutting a packet after 1 words, 0 idle cycles: event word 0 presented at cycle 7, expected 6
[2747] ERROR config: four-word hit behind a hit cutting a packet after 1 words, 0 idle cycles: event word 1 presented at cycle 8, expected 7
[2747] ERROR config: four-word hit behind a hit cutting a packet after 1 words, 0 idle cycles: event word 2 presented at cycle 9, expected 8
[2747] ERROR config: four-word hit behind a hit cutting a packet after 1 words, 0 idle cycles: event word 3 transferred 11 cycles after its hit
[2747] ERROR config: four-word hit behind a hit cutting a packet after 1 words, 0 idle cycles: event word 3 presented at cycle 10, expected 9
[2747] config: four-word hit behind a hit cutting a packet after 1 words, 0 idle cycles: last word transferred at edge 11
[18180] config: 4211 words accepted, 3674 event words checked, 6 core resets, 34 words lost to resets
BENCH FAIL: 122 errors
