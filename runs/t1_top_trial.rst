T1: top trial placement
=======================

The top synthesized to 13,574 cells (12,852 without buffers, 218,367 um2
of standard cells and 2,339 registers) plus 55 pads and the four
partitions, against the plan's 26,000 cells and 0.466 mm2.

The plan's 200 um arms assumed about 0.47 mm2 of top logic. With 0.22 mm2
the arms' logic could not cover their width, and a stretch between
partitions without logic would exceed 50 um. The arms are 100 um wide,
where the busiest vertical cut carries about 155 signals, under half the
free tracks. Each arm unit fills a strip along the middle of its arm at
60% density. The routed partition is 1379.70 um tall, so the die is
3881.28 x 3632.58 um with a core of 3161.28 x 2906.82 um.

Placed timing at the slow corner: WNS +0.052 ns, TNS 0; hold +0.464 ns
at slow and +0.164 ns at fast with ideal clocks. The floorplan check
passed 13 of 13, with a widest stretch without logic of 41.6 um.
