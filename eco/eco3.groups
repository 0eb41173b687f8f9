# Spare-cell groups of release 1.3, written by scripts/spare_plan.py from release 1.2's final
# database (make eco3-plan): a greedy cover of each clock region's registers and bank pins
# within 140 um (Manhattan) of a group centre. Do not edit by hand.
cell sg13g2_sdfrbpq_1 2
cell sg13g2_inv_1 1
cell sg13g2_buf_4 1
cell sg13g2_dlygate4sd3_1 1
cell sg13g2_nand2_1 1
cell sg13g2_nor2_1 1
cell sg13g2_a21oi_1 1
cell sg13g2_antennanp 1
group g000 pclk 1391.28 1166.13  # reaches 199 sinks
group g001 pclk 1849.68 1215.27  # reaches 178 sinks
group g002 pclk 1059.12 1219.05  # reaches 169 sinks
group g003 pclk 1329.36 1457.19  # reaches 162 sinks
group g004 pclk 1536.72 1309.77  # reaches 140 sinks
group g005 pclk 1061.52 1404.27  # reaches 154 sinks
group g006 pclk 1202.16 1079.19  # reaches 134 sinks
group g007 pclk 892.08 1328.67  # reaches 114 sinks
group g008 pclk 972.72 1003.59  # reaches 86 sinks
group g009 pclk 1414.80 931.77  # reaches 87 sinks
group g010 pclk 2100.72 417.69  # reaches 81 sinks
group g011 pclk 1239.12 1313.55  # reaches 102 sinks
group g012 pclk 2887.92 421.47  # reaches 73 sinks
group g013 pclk 1163.76 931.77  # reaches 96 sinks
group g014 pclk 1532.40 1468.53  # reaches 98 sinks
group g015 pclk 819.12 886.41  # reaches 76 sinks
group g016 pclk 404.88 413.91  # reaches 69 sinks
group g017 pclk 1170.48 413.91  # reaches 69 sinks
group g018 pclk 1419.60 417.69  # reaches 69 sinks
group g019 pclk 572.40 1570.59  # reaches 66 sinks
group g020 pclk 2839.44 931.77  # reaches 66 sinks
group g021 pclk 1823.28 931.77  # reaches 65 sinks
group g022 pclk 1791.60 429.03  # reaches 64 sinks
group g023 pclk 1696.08 1169.91  # reaches 92 sinks
group g024 pclk 532.08 943.11  # reaches 58 sinks
group g025 pclk 815.28 398.79  # reaches 56 sinks
group g026 pclk 2352.72 886.41  # reaches 56 sinks
group g027 pclk 2618.16 417.69  # reaches 56 sinks
group g028 pclk 2046.00 943.11  # reaches 53 sinks
group g029 pclk 229.20 935.55  # reaches 52 sinks
group g030 pclk 2346.48 398.79  # reaches 56 sinks
group g031 pclk 185.52 417.69  # reaches 55 sinks
group g032 pclk 397.68 1513.89  # reaches 57 sinks
group g033 pclk 1769.04 1483.65  # reaches 143 sinks
group g034 pclk 2554.32 939.33  # reaches 48 sinks
group g035 pclk 2979.60 931.77  # reaches 54 sinks
group g036 pclk 1592.88 878.85  # reaches 53 sinks
group g037 pclk 1891.44 1086.75  # reaches 108 sinks
group g038 pclk 591.12 485.73  # reaches 32 sinks
group g039 pclk 1163.28 1483.65  # reaches 129 sinks
group g040 pclk 1743.12 1377.81  # reaches 147 sinks
group g041 pclk 1535.28 1109.43  # reaches 89 sinks
group g042 pclk 925.68 417.69  # reaches 49 sinks
group g043 pclk 1298.64 988.47  # reaches 96 sinks
group g044 pclk 2131.92 939.33  # reaches 48 sinks
group g045 pclk 2989.68 425.25  # reaches 62 sinks
group g046 pclk 1364.40 1347.57  # reaches 133 sinks
group g047 pclk 315.12 931.77  # reaches 49 sinks
group g048 pclk 1008.24 965.79  # reaches 83 sinks
group g049 pclk 641.52 969.57  # reaches 32 sinks
group g050 pclk 1025.04 1101.87  # reaches 125 sinks
group g051 pclk 1561.20 417.69  # reaches 46 sinks
group g052 pclk 2631.12 939.33  # reaches 41 sinks
group g053 pclk 1626.48 1487.43  # reaches 102 sinks
group g054 pclk 2701.68 413.91  # reaches 69 sinks
group g055 pclk 1864.56 1347.57  # reaches 115 sinks
group g056 pclk 657.36 485.73  # reaches 30 sinks
group g057 pclk 23.76 859.95  # reaches 7 sinks
group g058 pclk 768.72 1196.37  # reaches 11 sinks
group g059 pclk 1839.60 440.37  # reaches 53 sinks
group g060 pclk 1214.64 1203.93  # reaches 135 sinks
group g061 pclk 1566.96 1324.89  # reaches 137 sinks
group g062 pclk 3065.52 931.77  # reaches 34 sinks
group g063 pclk 392.88 1442.07  # reaches 33 sinks
group g064 pclk 625.68 1578.15  # reaches 56 sinks
group g065 pclk 1316.40 1536.57  # reaches 97 sinks
group g066 pclk 1865.04 931.77  # reaches 55 sinks
group g067 pclk 831.12 1445.85  # reaches 32 sinks
group g068 pclk 1348.08 1037.61  # reaches 121 sinks
group g069 pclk 2431.44 417.69  # reaches 46 sinks
group g070 pclk 976.56 1026.27  # reaches 79 sinks
group g071 pclk 1620.24 1075.41  # reaches 22 sinks
group g072 sclk_a 855.12 1098.09  # reaches 226 sinks
group g073 sclk_a 997.20 958.23  # reaches 127 sinks
group g074 sclk_a 1274.16 935.55  # reaches 108 sinks
group g075 sclk_a 445.68 988.47  # reaches 144 sinks
group g076 sclk_a 1669.68 1079.19  # reaches 80 sinks
group g077 sclk_a 1080.24 417.69  # reaches 79 sinks
group g078 sclk_a 729.36 950.67  # reaches 128 sinks
group g079 sclk_a 332.40 432.81  # reaches 73 sinks
group g080 sclk_a 1419.60 417.69  # reaches 68 sinks
group g081 sclk_a 1062.48 1532.79  # reaches 56 sinks
group g082 sclk_a 247.92 931.77  # reaches 54 sinks
group g083 sclk_a 610.80 1094.31  # reaches 97 sinks
group g084 sclk_a 1495.92 939.33  # reaches 44 sinks
group g085 sclk_a 647.76 1351.35  # reaches 41 sinks
group g086 sclk_a 499.92 413.91  # reaches 69 sinks
group g087 sclk_a 902.16 1230.39  # reaches 113 sinks
group g088 sclk_a 1865.52 1030.05  # reaches 45 sinks
group g089 sclk_a 1123.92 935.55  # reaches 115 sinks
group g090 sclk_a 1387.44 1109.43  # reaches 34 sinks
group g091 sclk_a 158.64 429.03  # reaches 44 sinks
group g092 sclk_a 1136.88 1525.23  # reaches 55 sinks
group g093 sclk_a 444.24 935.55  # reaches 99 sinks
group g094 sclk_a 657.36 485.73  # reaches 31 sinks
group g095 sclk_a 1170.48 413.91  # reaches 70 sinks
group g096 sclk_a 819.12 859.95  # reaches 49 sinks
group g097 sclk_a 1361.04 946.89  # reaches 88 sinks
group g098 sclk_a 745.68 1241.73  # reaches 55 sinks
group g099 sclk_a 23.76 878.85  # reaches 12 sinks
group g100 sclk_a 597.36 958.23  # reaches 131 sinks
group g101 sclk_a 387.12 1139.67  # reaches 40 sinks
group g102 sclk_a 1599.60 1124.55  # reaches 50 sinks
group g103 sclk_a 1483.92 417.69  # reaches 56 sinks
group g104 sclk_a 937.20 1082.97  # reaches 154 sinks
group g105 sclk_a 315.12 931.77  # reaches 56 sinks
group g106 sclk_a 1388.88 1347.57  # reaches 2 sinks
group g107 sclk_a 409.20 1358.91  # reaches 7 sinks
group g108 sclk_a 836.88 406.35  # reaches 52 sinks
group g109 sclk_b 2133.36 1094.31  # reaches 178 sinks
group g110 sclk_b 2440.08 992.25  # reaches 162 sinks
group g111 sclk_b 1512.24 1037.61  # reaches 147 sinks
group g112 sclk_b 1988.40 1222.83  # reaches 133 sinks
group g113 sclk_b 2249.52 931.77  # reaches 110 sinks
group g114 sclk_b 2618.16 417.69  # reaches 82 sinks
group g115 sclk_b 1911.60 931.77  # reaches 80 sinks
group g116 sclk_b 1936.08 413.91  # reaches 70 sinks
group g117 sclk_b 2197.68 417.69  # reaches 70 sinks
group g118 sclk_b 2949.84 429.03  # reaches 63 sinks
group g119 sclk_b 2375.28 1094.31  # reaches 130 sinks
group g120 sclk_b 2182.32 1517.67  # reaches 57 sinks
group g121 sclk_b 2558.64 992.25  # reaches 104 sinks
group g122 sclk_b 2701.20 931.77  # reaches 54 sinks
group g123 sclk_b 2922.00 931.77  # reaches 53 sinks
group g124 sclk_b 1681.68 417.69  # reaches 46 sinks
group g125 sclk_b 2335.44 1343.79  # reaches 45 sinks
group g126 sclk_b 1758.96 946.89  # reaches 48 sinks
group g127 sclk_b 1596.24 1211.49  # reaches 40 sinks
group g128 sclk_b 2088.72 946.89  # reaches 88 sinks
group g129 sclk_b 2496.72 1283.31  # reaches 37 sinks
group g130 sclk_b 2431.44 417.69  # reaches 46 sinks
group g131 sclk_b 3065.52 931.77  # reaches 33 sinks
group g132 sclk_b 2554.32 939.33  # reaches 92 sinks
group g133 sclk_b 1925.52 1290.87  # reaches 64 sinks
group g134 sclk_b 1419.60 1056.51  # reaches 90 sinks
group g135 sclk_b 2743.44 417.69  # reaches 67 sinks
group g136 sclk_b 1880.40 1052.73  # reaches 24 sinks
group g137 sclk_b 2178.96 1173.69  # reaches 136 sinks
group g138 sclk_b 1580.88 848.61  # reaches 15 sinks
group g139 sclk_b 2989.68 425.25  # reaches 61 sinks
group g140 sclk_b 2755.44 931.77  # reaches 51 sinks
group g141 sclk_b 1417.68 1351.35  # reaches 4 sinks
group g142 sclk_b 1975.92 417.69  # reaches 68 sinks
group g143 sclk_b 2425.20 1037.61  # reaches 142 sinks
group g144 sclk_b 1361.04 946.89  # reaches 32 sinks
group g145 sclk_b 1996.56 1226.61  # reaches 139 sinks
group g146 sclk_b 2466.96 1101.87  # reaches 113 sinks
reuse eco1_cell_6 g055
