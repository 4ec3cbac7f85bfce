.. Written by scripts/pin_list.tcl from the final database (make pins). Change the generator, not this file.

Botley pin list
===============

The pad ring holds 90 pads: 70 signal pads, 6 core VDD, 6 core VSS and 8 I/O supply pads (4 IOVDD, 4 IOVSS).
Every edge carries core VDD, core VSS, IOVDD and IOVSS pads. The pads are numbered counterclockwise as seen
from above, from FCLK at the southwest corner: along the south edge from west to east, up the east edge, along
the north edge from east to west and down the west edge. Each position is the centre of the pad's bond pad (70
um square) in um from the lower left corner of the 3031.56 um die. The test-mode column gives the pad's use in
shift and capture, as the Scan section of the Botley design plan describes it.

===  =====  ===========  ===================  =========  =======  =======  ===========
Pad  Edge   Net          Cell                 Direction  X (um)   Y (um)   Test mode
===  =====  ===========  ===================  =========  =======  =======  ===========
1    south  FCLK         sg13g2_IOPadIn       in         366.00   105.00
2    south  FB_VALID     sg13g2_IOPadIn       in         458.00   105.00
3    south  FB_TRIG      sg13g2_IOPadIn       in         550.00   105.00
4    south  VDD          sg13g2_IOPadVdd      power      642.00   105.00
5    south  FB_DATA[0]   sg13g2_IOPadIn       in         734.00   105.00   SCAN_IN[0]
6    south  FB_DATA[1]   sg13g2_IOPadIn       in         826.00   105.00   SCAN_IN[1]
7    south  FB_DATA[2]   sg13g2_IOPadIn       in         918.00   105.00   SCAN_IN[2]
8    south  FB_DATA[3]   sg13g2_IOPadIn       in         1010.00  105.00   SCAN_IN[3]
9    south  IOVDD        sg13g2_IOPadIOVdd    power      1102.00  105.00
10   south  FB_DATA[4]   sg13g2_IOPadIn       in         1194.00  105.00
11   south  FB_DATA[5]   sg13g2_IOPadIn       in         1286.00  105.00
12   south  FB_DATA[6]   sg13g2_IOPadIn       in         1378.00  105.00
13   south  FB_DATA[7]   sg13g2_IOPadIn       in         1470.00  105.00
14   south  VSS          sg13g2_IOPadVss      ground     1562.00  105.00
15   south  FB_DATA[8]   sg13g2_IOPadIn       in         1654.00  105.00
16   south  FB_DATA[9]   sg13g2_IOPadIn       in         1746.00  105.00
17   south  FB_DATA[10]  sg13g2_IOPadIn       in         1838.00  105.00
18   south  FB_DATA[11]  sg13g2_IOPadIn       in         1930.00  105.00
19   south  IOVSS        sg13g2_IOPadIOVss    ground     2022.00  105.00
20   south  FB_DATA[12]  sg13g2_IOPadIn       in         2114.00  105.00
21   south  FB_DATA[13]  sg13g2_IOPadIn       in         2206.00  105.00
22   south  FB_DATA[14]  sg13g2_IOPadIn       in         2298.00  105.00
23   south  FB_DATA[15]  sg13g2_IOPadIn       in         2390.00  105.00
24   south  VDD          sg13g2_IOPadVdd      power      2482.00  105.00
25   south  FB_DATA[16]  sg13g2_IOPadIn       in         2574.00  105.00
26   south  FB_DATA[17]  sg13g2_IOPadIn       in         2666.00  105.00
27   east   RST_N        sg13g2_IOPadIn       in         2926.00  366.00
28   east   SCK          sg13g2_IOPadIn       in         2926.00  458.00
29   east   SPI_CS_N     sg13g2_IOPadIn       in         2926.00  550.00
30   east   SPI_MOSI     sg13g2_IOPadIn       in         2926.00  642.00
31   east   IOVSS        sg13g2_IOPadIOVss    ground     2926.00  734.00
32   east   SPI_MISO     sg13g2_IOPadOut16mA  out        2926.00  826.00
33   east   FREEZE       sg13g2_IOPadOut16mA  out        2926.00  918.00   SCAN_OUT[0]
34   east   IRQ          sg13g2_IOPadOut16mA  out        2926.00  1010.00  SCAN_OUT[1]
35   east   ARMED        sg13g2_IOPadOut16mA  out        2926.00  1102.00  SCAN_OUT[2]
36   east   TRIGGERED    sg13g2_IOPadOut16mA  out        2926.00  1194.00  SCAN_OUT[3]
37   east   IOVDD        sg13g2_IOPadIOVdd    power      2926.00  1286.00
38   east   VSS          sg13g2_IOPadVss      ground     2926.00  1562.00
39   east   VDD          sg13g2_IOPadVdd      power      2926.00  2114.00
40   east   VSS          sg13g2_IOPadVss      ground     2926.00  2666.00
41   north  SCAN_EN      sg13g2_IOPadIn       in         2666.00  2926.00  SCAN_EN
42   north  TEST_MODE    sg13g2_IOPadIn       in         2574.00  2926.00  TEST_MODE
43   north  VDD          sg13g2_IOPadVdd      power      2390.00  2926.00
44   north  FB_ADDR[23]  sg13g2_IOPadIn       in         2298.00  2926.00
45   north  FB_ADDR[22]  sg13g2_IOPadIn       in         2206.00  2926.00
46   north  FB_ADDR[21]  sg13g2_IOPadIn       in         2114.00  2926.00
47   north  IOVSS        sg13g2_IOPadIOVss    ground     2022.00  2926.00
48   north  FB_ADDR[20]  sg13g2_IOPadIn       in         1930.00  2926.00
49   north  FB_ADDR[19]  sg13g2_IOPadIn       in         1838.00  2926.00
50   north  FB_ADDR[18]  sg13g2_IOPadIn       in         1746.00  2926.00
51   north  FB_ADDR[17]  sg13g2_IOPadIn       in         1654.00  2926.00
52   north  VSS          sg13g2_IOPadVss      ground     1562.00  2926.00
53   north  FB_ADDR[16]  sg13g2_IOPadIn       in         1378.00  2926.00
54   north  FB_ADDR[15]  sg13g2_IOPadIn       in         1286.00  2926.00
55   north  FB_ADDR[14]  sg13g2_IOPadIn       in         1194.00  2926.00
56   north  FB_ADDR[13]  sg13g2_IOPadIn       in         1102.00  2926.00
57   north  IOVDD        sg13g2_IOPadIOVdd    power      1010.00  2926.00
58   north  FB_ADDR[12]  sg13g2_IOPadIn       in         918.00   2926.00
59   north  FB_ADDR[11]  sg13g2_IOPadIn       in         826.00   2926.00
60   north  FB_ADDR[10]  sg13g2_IOPadIn       in         734.00   2926.00
61   north  FB_ADDR[9]   sg13g2_IOPadIn       in         642.00   2926.00
62   north  VDD          sg13g2_IOPadVdd      power      550.00   2926.00
63   north  FB_ADDR[8]   sg13g2_IOPadIn       in         458.00   2926.00
64   north  FB_ADDR[7]   sg13g2_IOPadIn       in         366.00   2926.00
65   west   FB_ADDR[6]   sg13g2_IOPadIn       in         105.00   2666.00
66   west   FB_ADDR[5]   sg13g2_IOPadIn       in         105.00   2574.00
67   west   FB_ADDR[4]   sg13g2_IOPadIn       in         105.00   2482.00
68   west   VSS          sg13g2_IOPadVss      ground     105.00   2390.00
69   west   FB_ADDR[3]   sg13g2_IOPadIn       in         105.00   2298.00
70   west   FB_ADDR[2]   sg13g2_IOPadIn       in         105.00   2206.00
71   west   FB_ADDR[1]   sg13g2_IOPadIn       in         105.00   2114.00
72   west   FB_ADDR[0]   sg13g2_IOPadIn       in         105.00   2022.00
73   west   IOVSS        sg13g2_IOPadIOVss    ground     105.00   1930.00
74   west   FB_DATA[31]  sg13g2_IOPadIn       in         105.00   1838.00
75   west   FB_DATA[30]  sg13g2_IOPadIn       in         105.00   1746.00
76   west   FB_DATA[29]  sg13g2_IOPadIn       in         105.00   1654.00
77   west   FB_DATA[28]  sg13g2_IOPadIn       in         105.00   1562.00
78   west   VDD          sg13g2_IOPadVdd      power      105.00   1470.00
79   west   FB_DATA[27]  sg13g2_IOPadIn       in         105.00   1378.00
80   west   FB_DATA[26]  sg13g2_IOPadIn       in         105.00   1286.00
81   west   FB_DATA[25]  sg13g2_IOPadIn       in         105.00   1194.00
82   west   FB_DATA[24]  sg13g2_IOPadIn       in         105.00   1102.00
83   west   IOVDD        sg13g2_IOPadIOVdd    power      105.00   1010.00
84   west   FB_DATA[23]  sg13g2_IOPadIn       in         105.00   918.00
85   west   FB_DATA[22]  sg13g2_IOPadIn       in         105.00   826.00
86   west   FB_DATA[21]  sg13g2_IOPadIn       in         105.00   734.00
87   west   FB_DATA[20]  sg13g2_IOPadIn       in         105.00   642.00
88   west   VSS          sg13g2_IOPadVss      ground     105.00   550.00
89   west   FB_DATA[19]  sg13g2_IOPadIn       in         105.00   458.00
90   west   FB_DATA[18]  sg13g2_IOPadIn       in         105.00   366.00
===  =====  ===========  ===================  =========  =======  =======  ===========
