.. Written by scripts/pin_list.tcl from the final database (make pins). Change the generator, not this file.

Botley pin list
===============

The pad ring holds 90 pads: 70 signal pads, 6 core VDD, 6 core VSS and 8 I/O supply pads (4 IOVDD, 4 IOVSS).
Every edge carries core VDD, core VSS, IOVDD and IOVSS pads. The pads are numbered counterclockwise as seen
from above, from FCLK at the southwest corner: along the south edge from west to east, up the east edge, along
the north edge from east to west and down the west edge. Each position is the centre of the pad's bond pad (70
um square) in um from the lower left corner of the 2971.08 um die. The test-mode column gives the pad's use in
shift and capture, as the Scan section of the Botley design plan describes it.

===  =====  ===========  ===================  =========  =======  =======  ===========
Pad  Edge   Net          Cell                 Direction  X (um)   Y (um)   Test mode
===  =====  ===========  ===================  =========  =======  =======  ===========
1    south  FCLK         sg13g2_IOPadIn       in         365.00   105.00
2    south  FB_VALID     sg13g2_IOPadIn       in         454.00   105.00
3    south  FB_TRIG      sg13g2_IOPadIn       in         544.00   105.00
4    south  VDD          sg13g2_IOPadVdd      power      634.00   105.00
5    south  FB_DATA[0]   sg13g2_IOPadIn       in         723.00   105.00   SCAN_IN[0]
6    south  FB_DATA[1]   sg13g2_IOPadIn       in         813.00   105.00   SCAN_IN[1]
7    south  FB_DATA[2]   sg13g2_IOPadIn       in         903.00   105.00   SCAN_IN[2]
8    south  FB_DATA[3]   sg13g2_IOPadIn       in         992.00   105.00   SCAN_IN[3]
9    south  IOVDD        sg13g2_IOPadIOVdd    power      1082.00  105.00
10   south  FB_DATA[4]   sg13g2_IOPadIn       in         1172.00  105.00
11   south  FB_DATA[5]   sg13g2_IOPadIn       in         1261.00  105.00
12   south  FB_DATA[6]   sg13g2_IOPadIn       in         1351.00  105.00
13   south  FB_DATA[7]   sg13g2_IOPadIn       in         1441.00  105.00
14   south  VSS          sg13g2_IOPadVss      ground     1530.00  105.00
15   south  FB_DATA[8]   sg13g2_IOPadIn       in         1620.00  105.00
16   south  FB_DATA[9]   sg13g2_IOPadIn       in         1710.00  105.00
17   south  FB_DATA[10]  sg13g2_IOPadIn       in         1799.00  105.00
18   south  FB_DATA[11]  sg13g2_IOPadIn       in         1889.00  105.00
19   south  IOVSS        sg13g2_IOPadIOVss    ground     1979.00  105.00
20   south  FB_DATA[12]  sg13g2_IOPadIn       in         2068.00  105.00
21   south  FB_DATA[13]  sg13g2_IOPadIn       in         2158.00  105.00
22   south  FB_DATA[14]  sg13g2_IOPadIn       in         2248.00  105.00
23   south  FB_DATA[15]  sg13g2_IOPadIn       in         2337.00  105.00
24   south  VDD          sg13g2_IOPadVdd      power      2427.00  105.00
25   south  FB_DATA[16]  sg13g2_IOPadIn       in         2517.00  105.00
26   south  FB_DATA[17]  sg13g2_IOPadIn       in         2606.00  105.00
27   east   RST_N        sg13g2_IOPadIn       in         2866.00  365.00
28   east   SCK          sg13g2_IOPadIn       in         2866.00  454.00
29   east   SPI_CS_N     sg13g2_IOPadIn       in         2866.00  544.00
30   east   SPI_MOSI     sg13g2_IOPadIn       in         2866.00  634.00
31   east   IOVSS        sg13g2_IOPadIOVss    ground     2866.00  723.00
32   east   SPI_MISO     sg13g2_IOPadOut16mA  out        2866.00  813.00
33   east   FREEZE       sg13g2_IOPadOut16mA  out        2866.00  903.00   SCAN_OUT[0]
34   east   IRQ          sg13g2_IOPadOut16mA  out        2866.00  992.00   SCAN_OUT[1]
35   east   ARMED        sg13g2_IOPadOut16mA  out        2866.00  1082.00  SCAN_OUT[2]
36   east   TRIGGERED    sg13g2_IOPadOut16mA  out        2866.00  1172.00  SCAN_OUT[3]
37   east   IOVDD        sg13g2_IOPadIOVdd    power      2866.00  1261.00
38   east   VSS          sg13g2_IOPadVss      ground     2866.00  1530.00
39   east   VDD          sg13g2_IOPadVdd      power      2866.00  2068.00
40   east   VSS          sg13g2_IOPadVss      ground     2866.00  2606.00
41   north  SCAN_EN      sg13g2_IOPadIn       in         2606.00  2866.00  SCAN_EN
42   north  TEST_MODE    sg13g2_IOPadIn       in         2517.00  2866.00  TEST_MODE
43   north  VDD          sg13g2_IOPadVdd      power      2337.00  2866.00
44   north  FB_ADDR[23]  sg13g2_IOPadIn       in         2248.00  2866.00
45   north  FB_ADDR[22]  sg13g2_IOPadIn       in         2158.00  2866.00
46   north  FB_ADDR[21]  sg13g2_IOPadIn       in         2068.00  2866.00
47   north  IOVSS        sg13g2_IOPadIOVss    ground     1979.00  2866.00
48   north  FB_ADDR[20]  sg13g2_IOPadIn       in         1889.00  2866.00
49   north  FB_ADDR[19]  sg13g2_IOPadIn       in         1799.00  2866.00
50   north  FB_ADDR[18]  sg13g2_IOPadIn       in         1710.00  2866.00
51   north  FB_ADDR[17]  sg13g2_IOPadIn       in         1620.00  2866.00
52   north  VSS          sg13g2_IOPadVss      ground     1530.00  2866.00
53   north  FB_ADDR[16]  sg13g2_IOPadIn       in         1351.00  2866.00
54   north  FB_ADDR[15]  sg13g2_IOPadIn       in         1261.00  2866.00
55   north  FB_ADDR[14]  sg13g2_IOPadIn       in         1172.00  2866.00
56   north  FB_ADDR[13]  sg13g2_IOPadIn       in         1082.00  2866.00
57   north  IOVDD        sg13g2_IOPadIOVdd    power      992.00   2866.00
58   north  FB_ADDR[12]  sg13g2_IOPadIn       in         903.00   2866.00
59   north  FB_ADDR[11]  sg13g2_IOPadIn       in         813.00   2866.00
60   north  FB_ADDR[10]  sg13g2_IOPadIn       in         723.00   2866.00
61   north  FB_ADDR[9]   sg13g2_IOPadIn       in         634.00   2866.00
62   north  VDD          sg13g2_IOPadVdd      power      544.00   2866.00
63   north  FB_ADDR[8]   sg13g2_IOPadIn       in         454.00   2866.00
64   north  FB_ADDR[7]   sg13g2_IOPadIn       in         365.00   2866.00
65   west   FB_ADDR[6]   sg13g2_IOPadIn       in         105.00   2606.00
66   west   FB_ADDR[5]   sg13g2_IOPadIn       in         105.00   2517.00
67   west   FB_ADDR[4]   sg13g2_IOPadIn       in         105.00   2427.00
68   west   VSS          sg13g2_IOPadVss      ground     105.00   2337.00
69   west   FB_ADDR[3]   sg13g2_IOPadIn       in         105.00   2248.00
70   west   FB_ADDR[2]   sg13g2_IOPadIn       in         105.00   2158.00
71   west   FB_ADDR[1]   sg13g2_IOPadIn       in         105.00   2068.00
72   west   FB_ADDR[0]   sg13g2_IOPadIn       in         105.00   1979.00
73   west   IOVSS        sg13g2_IOPadIOVss    ground     105.00   1889.00
74   west   FB_DATA[31]  sg13g2_IOPadIn       in         105.00   1799.00
75   west   FB_DATA[30]  sg13g2_IOPadIn       in         105.00   1710.00
76   west   FB_DATA[29]  sg13g2_IOPadIn       in         105.00   1620.00
77   west   FB_DATA[28]  sg13g2_IOPadIn       in         105.00   1530.00
78   west   VDD          sg13g2_IOPadVdd      power      105.00   1441.00
79   west   FB_DATA[27]  sg13g2_IOPadIn       in         105.00   1351.00
80   west   FB_DATA[26]  sg13g2_IOPadIn       in         105.00   1261.00
81   west   FB_DATA[25]  sg13g2_IOPadIn       in         105.00   1172.00
82   west   FB_DATA[24]  sg13g2_IOPadIn       in         105.00   1082.00
83   west   IOVDD        sg13g2_IOPadIOVdd    power      105.00   992.00
84   west   FB_DATA[23]  sg13g2_IOPadIn       in         105.00   903.00
85   west   FB_DATA[22]  sg13g2_IOPadIn       in         105.00   813.00
86   west   FB_DATA[21]  sg13g2_IOPadIn       in         105.00   723.00
87   west   FB_DATA[20]  sg13g2_IOPadIn       in         105.00   634.00
88   west   VSS          sg13g2_IOPadVss      ground     105.00   544.00
89   west   FB_DATA[19]  sg13g2_IOPadIn       in         105.00   454.00
90   west   FB_DATA[18]  sg13g2_IOPadIn       in         105.00   365.00
===  =====  ===========  ===================  =========  =======  =======  ===========
