# Assumed TopMetal2 feed points, written by flow/chn_top/feed_points.py
[power]
sources.VDD = [["TopMetal1", 10.44, 37.8], ["TopMetal1", 10.44, 189], ["TopMetal1", 10.44, 340.2], ["TopMetal1", 10.44, 491.4], ["TopMetal1", 10.44, 642.6], ["TopMetal1", 10.44, 793.8], ["TopMetal1", 10.44, 945], ["TopMetal1", 10.44, 1096.2], ["TopMetal1", 10.44, 1247.4], ["TopMetal1", 10.44, 1398.6], ["TopMetal1", 10.44, 1549.8], ["TopMetal1", 10.44, 1701], ["TopMetal1", 10.44, 1852.2], ["TopMetal1", 10.44, 2003.4], ["TopMetal1", 10.44, 2154.6], ["TopMetal1", 10.44, 2305.8], ["TopMetal1", 10.44, 2457], ["TopMetal1", 10.44, 2608.2], ["TopMetal1", 10.44, 2759.4], ["TopMetal1", 10.44, 2910.6], ["TopMetal1", 86.04, 37.8], ["TopMetal1", 86.04, 189], ["TopMetal1", 86.04, 340.2], ["TopMetal1", 86.04, 491.4], ["TopMetal1", 86.04, 642.6], ["TopMetal1", 86.04, 793.8], ["TopMetal1", 86.04, 945], ["TopMetal1", 86.04, 1096.2], ["TopMetal1", 86.04, 1247.4], ["TopMetal1", 86.04, 1398.6], ["TopMetal1", 86.04, 1549.8], ["TopMetal1", 86.04, 1701], ["TopMetal1", 86.04, 1852.2], ["TopMetal1", 86.04, 2003.4], ["TopMetal1", 86.04, 2154.6], ["TopMetal1", 86.04, 2305.8], ["TopMetal1", 86.04, 2457], ["TopMetal1", 86.04, 2608.2], ["TopMetal1", 86.04, 2759.4], ["TopMetal1", 86.04, 2910.6], ["TopMetal1", 161.64, 37.8], ["TopMetal1", 161.64, 189], ["TopMetal1", 161.64, 340.2], ["TopMetal1", 161.64, 491.4], ["TopMetal1", 161.64, 642.6], ["TopMetal1", 161.64, 793.8], ["TopMetal1", 161.64, 945], ["TopMetal1", 161.64, 1096.2], ["TopMetal1", 161.64, 1247.4], ["TopMetal1", 161.64, 1398.6], ["TopMetal1", 161.64, 1549.8], ["TopMetal1", 161.64, 1701], ["TopMetal1", 161.64, 1852.2], ["TopMetal1", 161.64, 2003.4], ["TopMetal1", 161.64, 2154.6], ["TopMetal1", 161.64, 2305.8], ["TopMetal1", 161.64, 2457], ["TopMetal1", 161.64, 2608.2], ["TopMetal1", 161.64, 2759.4], ["TopMetal1", 161.64, 2910.6], ["TopMetal1", 237.24, 37.8], ["TopMetal1", 237.24, 189], ["TopMetal1", 237.24, 340.2], ["TopMetal1", 237.24, 491.4], ["TopMetal1", 237.24, 642.6], ["TopMetal1", 237.24, 793.8], ["TopMetal1", 237.24, 945], ["TopMetal1", 237.24, 1096.2], ["TopMetal1", 237.24, 1247.4], ["TopMetal1", 237.24, 1398.6], ["TopMetal1", 237.24, 1549.8], ["TopMetal1", 237.24, 1701], ["TopMetal1", 237.24, 1852.2], ["TopMetal1", 237.24, 2003.4], ["TopMetal1", 237.24, 2154.6], ["TopMetal1", 237.24, 2305.8], ["TopMetal1", 237.24, 2457], ["TopMetal1", 237.24, 2608.2], ["TopMetal1", 237.24, 2759.4], ["TopMetal1", 237.24, 2910.6], ["TopMetal1", 312.84, 37.8], ["TopMetal1", 312.84, 189], ["TopMetal1", 312.84, 340.2], ["TopMetal1", 312.84, 491.4], ["TopMetal1", 312.84, 642.6], ["TopMetal1", 312.84, 793.8], ["TopMetal1", 312.84, 945], ["TopMetal1", 312.84, 1096.2], ["TopMetal1", 312.84, 1247.4], ["TopMetal1", 312.84, 1398.6], ["TopMetal1", 312.84, 1549.8], ["TopMetal1", 312.84, 1701], ["TopMetal1", 312.84, 1852.2], ["TopMetal1", 312.84, 2003.4], ["TopMetal1", 312.84, 2154.6], ["TopMetal1", 312.84, 2305.8], ["TopMetal1", 312.84, 2457], ["TopMetal1", 312.84, 2608.2], ["TopMetal1", 312.84, 2759.4], ["TopMetal1", 312.84, 2910.6], ["TopMetal1", 388.44, 37.8], ["TopMetal1", 388.44, 189], ["TopMetal1", 388.44, 340.2], ["TopMetal1", 388.44, 491.4], ["TopMetal1", 388.44, 642.6], ["TopMetal1", 388.44, 793.8], ["TopMetal1", 388.44, 945], ["TopMetal1", 388.44, 1096.2], ["TopMetal1", 388.44, 1247.4], ["TopMetal1", 388.44, 1398.6], ["TopMetal1", 388.44, 1549.8], ["TopMetal1", 388.44, 1701], ["TopMetal1", 388.44, 1852.2], ["TopMetal1", 388.44, 2003.4], ["TopMetal1", 388.44, 2154.6], ["TopMetal1", 388.44, 2305.8], ["TopMetal1", 388.44, 2457], ["TopMetal1", 388.44, 2608.2], ["TopMetal1", 388.44, 2759.4], ["TopMetal1", 388.44, 2910.6], ["TopMetal1", 464.04, 37.8], ["TopMetal1", 464.04, 189], ["TopMetal1", 464.04, 340.2], ["TopMetal1", 464.04, 491.4], ["TopMetal1", 464.04, 642.6], ["TopMetal1", 464.04, 793.8], ["TopMetal1", 464.04, 945], ["TopMetal1", 464.04, 1096.2], ["TopMetal1", 464.04, 1247.4], ["TopMetal1", 464.04, 1398.6], ["TopMetal1", 464.04, 1549.8], ["TopMetal1", 464.04, 1701], ["TopMetal1", 464.04, 1852.2], ["TopMetal1", 464.04, 2003.4], ["TopMetal1", 464.04, 2154.6], ["TopMetal1", 464.04, 2305.8], ["TopMetal1", 464.04, 2457], ["TopMetal1", 464.04, 2608.2], ["TopMetal1", 464.04, 2759.4], ["TopMetal1", 464.04, 2910.6], ["TopMetal1", 539.64, 37.8], ["TopMetal1", 539.64, 189], ["TopMetal1", 539.64, 340.2], ["TopMetal1", 539.64, 491.4], ["TopMetal1", 539.64, 642.6], ["TopMetal1", 539.64, 793.8], ["TopMetal1", 539.64, 945], ["TopMetal1", 539.64, 1096.2], ["TopMetal1", 539.64, 1247.4], ["TopMetal1", 539.64, 1398.6], ["TopMetal1", 539.64, 1549.8], ["TopMetal1", 539.64, 1701], ["TopMetal1", 539.64, 1852.2], ["TopMetal1", 539.64, 2003.4], ["TopMetal1", 539.64, 2154.6], ["TopMetal1", 539.64, 2305.8], ["TopMetal1", 539.64, 2457], ["TopMetal1", 539.64, 2608.2], ["TopMetal1", 539.64, 2759.4], ["TopMetal1", 539.64, 2910.6], ["TopMetal1", 615.24, 37.8], ["TopMetal1", 615.24, 189], ["TopMetal1", 615.24, 340.2], ["TopMetal1", 615.24, 491.4], ["TopMetal1", 615.24, 642.6], ["TopMetal1", 615.24, 793.8], ["TopMetal1", 615.24, 945], ["TopMetal1", 615.24, 1096.2], ["TopMetal1", 615.24, 1247.4], ["TopMetal1", 615.24, 1398.6], ["TopMetal1", 615.24, 1549.8], ["TopMetal1", 615.24, 1701], ["TopMetal1", 615.24, 1852.2], ["TopMetal1", 615.24, 2003.4], ["TopMetal1", 615.24, 2154.6], ["TopMetal1", 615.24, 2305.8], ["TopMetal1", 615.24, 2457], ["TopMetal1", 615.24, 2608.2], ["TopMetal1", 615.24, 2759.4], ["TopMetal1", 615.24, 2910.6], ["TopMetal1", 690.84, 37.8], ["TopMetal1", 690.84, 189], ["TopMetal1", 690.84, 340.2], ["TopMetal1", 690.84, 491.4], ["TopMetal1", 690.84, 642.6], ["TopMetal1", 690.84, 793.8], ["TopMetal1", 690.84, 945], ["TopMetal1", 690.84, 1096.2], ["TopMetal1", 690.84, 1247.4], ["TopMetal1", 690.84, 1398.6], ["TopMetal1", 690.84, 1549.8], ["TopMetal1", 690.84, 1701], ["TopMetal1", 690.84, 1852.2], ["TopMetal1", 690.84, 2003.4], ["TopMetal1", 690.84, 2154.6], ["TopMetal1", 690.84, 2305.8], ["TopMetal1", 690.84, 2457], ["TopMetal1", 690.84, 2608.2], ["TopMetal1", 690.84, 2759.4], ["TopMetal1", 690.84, 2910.6], ["TopMetal1", 766.44, 37.8], ["TopMetal1", 766.44, 189], ["TopMetal1", 766.44, 340.2], ["TopMetal1", 766.44, 491.4], ["TopMetal1", 766.44, 642.6], ["TopMetal1", 766.44, 793.8], ["TopMetal1", 766.44, 945], ["TopMetal1", 766.44, 1096.2], ["TopMetal1", 766.44, 1247.4], ["TopMetal1", 766.44, 1398.6], ["TopMetal1", 766.44, 1549.8], ["TopMetal1", 766.44, 1701], ["TopMetal1", 766.44, 1852.2], ["TopMetal1", 766.44, 2003.4], ["TopMetal1", 766.44, 2154.6], ["TopMetal1", 766.44, 2305.8], ["TopMetal1", 766.44, 2457], ["TopMetal1", 766.44, 2608.2], ["TopMetal1", 766.44, 2759.4], ["TopMetal1", 766.44, 2910.6], ["TopMetal1", 842.04, 37.8], ["TopMetal1", 842.04, 189], ["TopMetal1", 842.04, 340.2], ["TopMetal1", 842.04, 491.4], ["TopMetal1", 842.04, 642.6], ["TopMetal1", 842.04, 793.8], ["TopMetal1", 842.04, 945], ["TopMetal1", 842.04, 1096.2], ["TopMetal1", 842.04, 1247.4], ["TopMetal1", 842.04, 1398.6], ["TopMetal1", 842.04, 1549.8], ["TopMetal1", 842.04, 1701], ["TopMetal1", 842.04, 1852.2], ["TopMetal1", 842.04, 2003.4], ["TopMetal1", 842.04, 2154.6], ["TopMetal1", 842.04, 2305.8], ["TopMetal1", 842.04, 2457], ["TopMetal1", 842.04, 2608.2], ["TopMetal1", 842.04, 2759.4], ["TopMetal1", 842.04, 2910.6], ["TopMetal1", 917.64, 37.8], ["TopMetal1", 917.64, 189], ["TopMetal1", 917.64, 340.2], ["TopMetal1", 917.64, 491.4], ["TopMetal1", 917.64, 642.6], ["TopMetal1", 917.64, 793.8], ["TopMetal1", 917.64, 945], ["TopMetal1", 917.64, 1096.2], ["TopMetal1", 917.64, 1247.4], ["TopMetal1", 917.64, 1398.6], ["TopMetal1", 917.64, 1549.8], ["TopMetal1", 917.64, 1701], ["TopMetal1", 917.64, 1852.2], ["TopMetal1", 917.64, 2003.4], ["TopMetal1", 917.64, 2154.6], ["TopMetal1", 917.64, 2305.8], ["TopMetal1", 917.64, 2457], ["TopMetal1", 917.64, 2608.2], ["TopMetal1", 917.64, 2759.4], ["TopMetal1", 917.64, 2910.6], ["TopMetal1", 993.24, 37.8], ["TopMetal1", 993.24, 189], ["TopMetal1", 993.24, 340.2], ["TopMetal1", 993.24, 491.4], ["TopMetal1", 993.24, 642.6], ["TopMetal1", 993.24, 793.8], ["TopMetal1", 993.24, 945], ["TopMetal1", 993.24, 1096.2], ["TopMetal1", 993.24, 1247.4], ["TopMetal1", 993.24, 1398.6], ["TopMetal1", 993.24, 1549.8], ["TopMetal1", 993.24, 1701], ["TopMetal1", 993.24, 1852.2], ["TopMetal1", 993.24, 2003.4], ["TopMetal1", 993.24, 2154.6], ["TopMetal1", 993.24, 2305.8], ["TopMetal1", 993.24, 2457], ["TopMetal1", 993.24, 2608.2], ["TopMetal1", 993.24, 2759.4], ["TopMetal1", 993.24, 2910.6], ["TopMetal1", 1068.84, 37.8], ["TopMetal1", 1068.84, 189], ["TopMetal1", 1068.84, 340.2], ["TopMetal1", 1068.84, 491.4], ["TopMetal1", 1068.84, 642.6], ["TopMetal1", 1068.84, 793.8], ["TopMetal1", 1068.84, 945], ["TopMetal1", 1068.84, 1096.2], ["TopMetal1", 1068.84, 1247.4], ["TopMetal1", 1068.84, 1398.6], ["TopMetal1", 1068.84, 1549.8], ["TopMetal1", 1068.84, 1701], ["TopMetal1", 1068.84, 1852.2], ["TopMetal1", 1068.84, 2003.4], ["TopMetal1", 1068.84, 2154.6], ["TopMetal1", 1068.84, 2305.8], ["TopMetal1", 1068.84, 2457], ["TopMetal1", 1068.84, 2608.2], ["TopMetal1", 1068.84, 2759.4], ["TopMetal1", 1068.84, 2910.6], ["TopMetal1", 1144.44, 37.8], ["TopMetal1", 1144.44, 189], ["TopMetal1", 1144.44, 340.2], ["TopMetal1", 1144.44, 491.4], ["TopMetal1", 1144.44, 642.6], ["TopMetal1", 1144.44, 793.8], ["TopMetal1", 1144.44, 945], ["TopMetal1", 1144.44, 1096.2], ["TopMetal1", 1144.44, 1247.4], ["TopMetal1", 1144.44, 1398.6], ["TopMetal1", 1144.44, 1549.8], ["TopMetal1", 1144.44, 1701], ["TopMetal1", 1144.44, 1852.2], ["TopMetal1", 1144.44, 2003.4], ["TopMetal1", 1144.44, 2154.6], ["TopMetal1", 1144.44, 2305.8], ["TopMetal1", 1144.44, 2457], ["TopMetal1", 1144.44, 2608.2], ["TopMetal1", 1144.44, 2759.4], ["TopMetal1", 1144.44, 2910.6], ["TopMetal1", 1220.04, 37.8], ["TopMetal1", 1220.04, 189], ["TopMetal1", 1220.04, 340.2], ["TopMetal1", 1220.04, 491.4], ["TopMetal1", 1220.04, 642.6], ["TopMetal1", 1220.04, 793.8], ["TopMetal1", 1220.04, 945], ["TopMetal1", 1220.04, 1096.2], ["TopMetal1", 1220.04, 1247.4], ["TopMetal1", 1220.04, 1398.6], ["TopMetal1", 1220.04, 1549.8], ["TopMetal1", 1220.04, 1701], ["TopMetal1", 1220.04, 1852.2], ["TopMetal1", 1220.04, 2003.4], ["TopMetal1", 1220.04, 2154.6], ["TopMetal1", 1220.04, 2305.8], ["TopMetal1", 1220.04, 2457], ["TopMetal1", 1220.04, 2608.2], ["TopMetal1", 1220.04, 2759.4], ["TopMetal1", 1220.04, 2910.6], ["TopMetal1", 1295.64, 37.8], ["TopMetal1", 1295.64, 189], ["TopMetal1", 1295.64, 340.2], ["TopMetal1", 1295.64, 491.4], ["TopMetal1", 1295.64, 642.6], ["TopMetal1", 1295.64, 793.8], ["TopMetal1", 1295.64, 945], ["TopMetal1", 1295.64, 1096.2], ["TopMetal1", 1295.64, 1247.4], ["TopMetal1", 1295.64, 1398.6], ["TopMetal1", 1295.64, 1549.8], ["TopMetal1", 1295.64, 1701], ["TopMetal1", 1295.64, 1852.2], ["TopMetal1", 1295.64, 2003.4], ["TopMetal1", 1295.64, 2154.6], ["TopMetal1", 1295.64, 2305.8], ["TopMetal1", 1295.64, 2457], ["TopMetal1", 1295.64, 2608.2], ["TopMetal1", 1295.64, 2759.4], ["TopMetal1", 1295.64, 2910.6], ["TopMetal1", 1371.24, 37.8], ["TopMetal1", 1371.24, 189], ["TopMetal1", 1371.24, 340.2], ["TopMetal1", 1371.24, 491.4], ["TopMetal1", 1371.24, 642.6], ["TopMetal1", 1371.24, 793.8], ["TopMetal1", 1371.24, 945], ["TopMetal1", 1371.24, 1096.2], ["TopMetal1", 1371.24, 1247.4], ["TopMetal1", 1371.24, 1398.6], ["TopMetal1", 1371.24, 1549.8], ["TopMetal1", 1371.24, 1701], ["TopMetal1", 1371.24, 1852.2], ["TopMetal1", 1371.24, 2003.4], ["TopMetal1", 1371.24, 2154.6], ["TopMetal1", 1371.24, 2305.8], ["TopMetal1", 1371.24, 2457], ["TopMetal1", 1371.24, 2608.2], ["TopMetal1", 1371.24, 2759.4], ["TopMetal1", 1371.24, 2910.6], ["TopMetal1", 1446.84, 37.8], ["TopMetal1", 1446.84, 189], ["TopMetal1", 1446.84, 340.2], ["TopMetal1", 1446.84, 491.4], ["TopMetal1", 1446.84, 642.6], ["TopMetal1", 1446.84, 793.8], ["TopMetal1", 1446.84, 945], ["TopMetal1", 1446.84, 1096.2], ["TopMetal1", 1446.84, 1247.4], ["TopMetal1", 1446.84, 1398.6], ["TopMetal1", 1446.84, 1549.8], ["TopMetal1", 1446.84, 1701], ["TopMetal1", 1446.84, 1852.2], ["TopMetal1", 1446.84, 2003.4], ["TopMetal1", 1446.84, 2154.6], ["TopMetal1", 1446.84, 2305.8], ["TopMetal1", 1446.84, 2457], ["TopMetal1", 1446.84, 2608.2], ["TopMetal1", 1446.84, 2759.4], ["TopMetal1", 1446.84, 2910.6], ["TopMetal1", 1522.44, 37.8], ["TopMetal1", 1522.44, 189], ["TopMetal1", 1522.44, 340.2], ["TopMetal1", 1522.44, 491.4], ["TopMetal1", 1522.44, 642.6], ["TopMetal1", 1522.44, 793.8], ["TopMetal1", 1522.44, 945], ["TopMetal1", 1522.44, 1096.2], ["TopMetal1", 1522.44, 1247.4], ["TopMetal1", 1522.44, 1398.6], ["TopMetal1", 1522.44, 1549.8], ["TopMetal1", 1522.44, 1701], ["TopMetal1", 1522.44, 1852.2], ["TopMetal1", 1522.44, 2003.4], ["TopMetal1", 1522.44, 2154.6], ["TopMetal1", 1522.44, 2305.8], ["TopMetal1", 1522.44, 2457], ["TopMetal1", 1522.44, 2608.2], ["TopMetal1", 1522.44, 2759.4], ["TopMetal1", 1522.44, 2910.6], ["TopMetal1", 1598.04, 37.8], ["TopMetal1", 1598.04, 189], ["TopMetal1", 1598.04, 340.2], ["TopMetal1", 1598.04, 491.4], ["TopMetal1", 1598.04, 642.6], ["TopMetal1", 1598.04, 793.8], ["TopMetal1", 1598.04, 945], ["TopMetal1", 1598.04, 1096.2], ["TopMetal1", 1598.04, 1247.4], ["TopMetal1", 1598.04, 1398.6], ["TopMetal1", 1673.64, 37.8], ["TopMetal1", 1673.64, 189], ["TopMetal1", 1673.64, 340.2], ["TopMetal1", 1673.64, 491.4], ["TopMetal1", 1673.64, 642.6], ["TopMetal1", 1673.64, 793.8], ["TopMetal1", 1673.64, 945], ["TopMetal1", 1673.64, 1096.2], ["TopMetal1", 1673.64, 1247.4], ["TopMetal1", 1673.64, 1398.6], ["TopMetal1", 1749.24, 37.8], ["TopMetal1", 1749.24, 189], ["TopMetal1", 1749.24, 340.2], ["TopMetal1", 1749.24, 491.4], ["TopMetal1", 1749.24, 642.6], ["TopMetal1", 1749.24, 793.8], ["TopMetal1", 1749.24, 945], ["TopMetal1", 1749.24, 1096.2], ["TopMetal1", 1749.24, 1247.4], ["TopMetal1", 1749.24, 1398.6], ["TopMetal1", 1824.84, 37.8], ["TopMetal1", 1824.84, 189], ["TopMetal1", 1824.84, 340.2], ["TopMetal1", 1824.84, 491.4], ["TopMetal1", 1824.84, 642.6], ["TopMetal1", 1824.84, 793.8], ["TopMetal1", 1824.84, 945], ["TopMetal1", 1824.84, 1096.2], ["TopMetal1", 1824.84, 1247.4], ["TopMetal1", 1824.84, 1398.6], ["TopMetal1", 1875.8, 1096.2], ["TopMetal1", 1900.44, 37.8], ["TopMetal1", 1900.44, 189], ["TopMetal1", 1900.44, 340.2], ["TopMetal1", 1900.44, 491.4], ["TopMetal1", 1900.44, 642.6], ["TopMetal1", 1900.44, 793.8], ["TopMetal1", 1900.44, 945], ["TopMetal1", 1900.44, 1096.2], ["TopMetal1", 1900.44, 1247.4], ["TopMetal1", 1900.44, 1398.6], ["TopMetal1", 1976.04, 37.8], ["TopMetal1", 1976.04, 189], ["TopMetal1", 1976.04, 340.2], ["TopMetal1", 1976.04, 491.4], ["TopMetal1", 1976.04, 642.6], ["TopMetal1", 1976.04, 793.8], ["TopMetal1", 1976.04, 945], ["TopMetal1", 1976.04, 1096.2], ["TopMetal1", 1976.04, 1247.4], ["TopMetal1", 1976.04, 1398.6], ["TopMetal1", 2051.64, 37.8], ["TopMetal1", 2051.64, 189], ["TopMetal1", 2051.64, 340.2], ["TopMetal1", 2051.64, 491.4], ["TopMetal1", 2051.64, 642.6], ["TopMetal1", 2051.64, 793.8], ["TopMetal1", 2051.64, 945], ["TopMetal1", 2051.64, 1096.2], ["TopMetal1", 2051.64, 1247.4], ["TopMetal1", 2051.64, 1398.6], ["TopMetal1", 2127.24, 37.8], ["TopMetal1", 2127.24, 189], ["TopMetal1", 2127.24, 340.2], ["TopMetal1", 2127.24, 491.4], ["TopMetal1", 2127.24, 642.6], ["TopMetal1", 2127.24, 793.8], ["TopMetal1", 2127.24, 945], ["TopMetal1", 2127.24, 1096.2], ["TopMetal1", 2127.24, 1247.4], ["TopMetal1", 2127.24, 1398.6], ["TopMetal1", 2202.84, 37.8], ["TopMetal1", 2202.84, 189], ["TopMetal1", 2202.84, 340.2], ["TopMetal1", 2202.84, 491.4], ["TopMetal1", 2202.84, 642.6], ["TopMetal1", 2202.84, 793.8], ["TopMetal1", 2202.84, 945], ["TopMetal1", 2202.84, 1096.2], ["TopMetal1", 2202.84, 1247.4], ["TopMetal1", 2202.84, 1398.6], ["TopMetal1", 2278.44, 37.8], ["TopMetal1", 2278.44, 189], ["TopMetal1", 2278.44, 340.2], ["TopMetal1", 2278.44, 491.4], ["TopMetal1", 2278.44, 642.6], ["TopMetal1", 2278.44, 793.8], ["TopMetal1", 2278.44, 945], ["TopMetal1", 2278.44, 1096.2], ["TopMetal1", 2278.44, 1247.4], ["TopMetal1", 2278.44, 1398.6], ["TopMetal1", 2309, 1096.2], ["TopMetal1", 2354.04, 37.8], ["TopMetal1", 2354.04, 189], ["TopMetal1", 2354.04, 340.2], ["TopMetal1", 2354.04, 491.4], ["TopMetal1", 2354.04, 642.6], ["TopMetal1", 2354.04, 793.8], ["TopMetal1", 2354.04, 945], ["TopMetal1", 2354.04, 1096.2], ["TopMetal1", 2354.04, 1247.4], ["TopMetal1", 2354.04, 1398.6], ["TopMetal1", 2429.64, 37.8], ["TopMetal1", 2429.64, 189], ["TopMetal1", 2429.64, 340.2], ["TopMetal1", 2429.64, 491.4], ["TopMetal1", 2429.64, 642.6], ["TopMetal1", 2429.64, 793.8], ["TopMetal1", 2429.64, 945], ["TopMetal1", 2429.64, 1096.2], ["TopMetal1", 2429.64, 1247.4], ["TopMetal1", 2429.64, 1398.6], ["TopMetal1", 2505.24, 37.8], ["TopMetal1", 2505.24, 189], ["TopMetal1", 2505.24, 340.2], ["TopMetal1", 2505.24, 491.4], ["TopMetal1", 2505.24, 642.6], ["TopMetal1", 2505.24, 793.8], ["TopMetal1", 2505.24, 945], ["TopMetal1", 2505.24, 1096.2], ["TopMetal1", 2505.24, 1247.4], ["TopMetal1", 2505.24, 1398.6], ["TopMetal1", 2580.84, 37.8], ["TopMetal1", 2580.84, 189], ["TopMetal1", 2580.84, 340.2], ["TopMetal1", 2580.84, 491.4], ["TopMetal1", 2580.84, 642.6], ["TopMetal1", 2580.84, 793.8], ["TopMetal1", 2580.84, 945], ["TopMetal1", 2580.84, 1096.2], ["TopMetal1", 2580.84, 1247.4], ["TopMetal1", 2580.84, 1398.6], ["TopMetal1", 2656.44, 37.8], ["TopMetal1", 2656.44, 189], ["TopMetal1", 2656.44, 340.2], ["TopMetal1", 2656.44, 491.4], ["TopMetal1", 2656.44, 642.6], ["TopMetal1", 2656.44, 793.8], ["TopMetal1", 2656.44, 945], ["TopMetal1", 2656.44, 1096.2], ["TopMetal1", 2656.44, 1247.4], ["TopMetal1", 2656.44, 1398.6], ["TopMetal1", 2732.04, 37.8], ["TopMetal1", 2732.04, 189], ["TopMetal1", 2732.04, 340.2], ["TopMetal1", 2732.04, 491.4], ["TopMetal1", 2732.04, 642.6], ["TopMetal1", 2732.04, 793.8], ["TopMetal1", 2732.04, 945], ["TopMetal1", 2732.04, 1096.2], ["TopMetal1", 2732.04, 1247.4], ["TopMetal1", 2732.04, 1398.6], ["TopMetal1", 2807.64, 37.8], ["TopMetal1", 2807.64, 189], ["TopMetal1", 2807.64, 340.2], ["TopMetal1", 2807.64, 491.4], ["TopMetal1", 2807.64, 642.6], ["TopMetal1", 2807.64, 793.8], ["TopMetal1", 2807.64, 945], ["TopMetal1", 2807.64, 1096.2], ["TopMetal1", 2807.64, 1247.4], ["TopMetal1", 2807.64, 1398.6], ["TopMetal1", 2883.24, 37.8], ["TopMetal1", 2883.24, 189], ["TopMetal1", 2883.24, 340.2], ["TopMetal1", 2883.24, 491.4], ["TopMetal1", 2883.24, 642.6], ["TopMetal1", 2883.24, 793.8], ["TopMetal1", 2883.24, 945], ["TopMetal1", 2883.24, 1096.2], ["TopMetal1", 2883.24, 1247.4], ["TopMetal1", 2883.24, 1398.6], ["TopMetal1", 2958.84, 37.8], ["TopMetal1", 2958.84, 189], ["TopMetal1", 2958.84, 340.2], ["TopMetal1", 2958.84, 491.4], ["TopMetal1", 2958.84, 642.6], ["TopMetal1", 2958.84, 793.8], ["TopMetal1", 2958.84, 945], ["TopMetal1", 2958.84, 1096.2], ["TopMetal1", 2958.84, 1247.4], ["TopMetal1", 2958.84, 1398.6], ["TopMetal1", 3034.44, 37.8], ["TopMetal1", 3034.44, 189], ["TopMetal1", 3034.44, 340.2], ["TopMetal1", 3034.44, 491.4], ["TopMetal1", 3034.44, 642.6], ["TopMetal1", 3034.44, 793.8], ["TopMetal1", 3034.44, 945], ["TopMetal1", 3034.44, 1096.2], ["TopMetal1", 3034.44, 1247.4], ["TopMetal1", 3034.44, 1398.6]]
sources.VSS = [["TopMetal1", 3.92, 113.4], ["TopMetal1", 3.92, 264.6], ["TopMetal1", 3.92, 415.8], ["TopMetal1", 3.92, 567], ["TopMetal1", 3.92, 718.2], ["TopMetal1", 3.92, 869.4], ["TopMetal1", 3.92, 1020.6], ["TopMetal1", 3.92, 1171.8], ["TopMetal1", 3.92, 1323], ["TopMetal1", 3.92, 1474.2], ["TopMetal1", 3.92, 1625.4], ["TopMetal1", 3.92, 1776.6], ["TopMetal1", 3.92, 1927.8], ["TopMetal1", 3.92, 2079], ["TopMetal1", 3.92, 2230.2], ["TopMetal1", 3.92, 2381.4], ["TopMetal1", 3.92, 2532.6], ["TopMetal1", 3.92, 2683.8], ["TopMetal1", 3.92, 2835], ["TopMetal1", 48.24, 113.4], ["TopMetal1", 48.24, 264.6], ["TopMetal1", 48.24, 415.8], ["TopMetal1", 48.24, 567], ["TopMetal1", 48.24, 718.2], ["TopMetal1", 48.24, 869.4], ["TopMetal1", 48.24, 1020.6], ["TopMetal1", 48.24, 1171.8], ["TopMetal1", 48.24, 1323], ["TopMetal1", 48.24, 1474.2], ["TopMetal1", 48.24, 1625.4], ["TopMetal1", 48.24, 1776.6], ["TopMetal1", 48.24, 1927.8], ["TopMetal1", 48.24, 2079], ["TopMetal1", 48.24, 2230.2], ["TopMetal1", 48.24, 2381.4], ["TopMetal1", 48.24, 2532.6], ["TopMetal1", 48.24, 2683.8], ["TopMetal1", 48.24, 2835], ["TopMetal1", 123.84, 113.4], ["TopMetal1", 123.84, 264.6], ["TopMetal1", 123.84, 415.8], ["TopMetal1", 123.84, 567], ["TopMetal1", 123.84, 718.2], ["TopMetal1", 123.84, 869.4], ["TopMetal1", 123.84, 1020.6], ["TopMetal1", 123.84, 1171.8], ["TopMetal1", 123.84, 1323], ["TopMetal1", 123.84, 1474.2], ["TopMetal1", 123.84, 1625.4], ["TopMetal1", 123.84, 1776.6], ["TopMetal1", 123.84, 1927.8], ["TopMetal1", 123.84, 2079], ["TopMetal1", 123.84, 2230.2], ["TopMetal1", 123.84, 2381.4], ["TopMetal1", 123.84, 2532.6], ["TopMetal1", 123.84, 2683.8], ["TopMetal1", 123.84, 2835], ["TopMetal1", 199.44, 113.4], ["TopMetal1", 199.44, 264.6], ["TopMetal1", 199.44, 415.8], ["TopMetal1", 199.44, 567], ["TopMetal1", 199.44, 718.2], ["TopMetal1", 199.44, 869.4], ["TopMetal1", 199.44, 1020.6], ["TopMetal1", 199.44, 1171.8], ["TopMetal1", 199.44, 1323], ["TopMetal1", 199.44, 1474.2], ["TopMetal1", 199.44, 1625.4], ["TopMetal1", 199.44, 1776.6], ["TopMetal1", 199.44, 1927.8], ["TopMetal1", 199.44, 2079], ["TopMetal1", 199.44, 2230.2], ["TopMetal1", 199.44, 2381.4], ["TopMetal1", 199.44, 2532.6], ["TopMetal1", 199.44, 2683.8], ["TopMetal1", 199.44, 2835], ["TopMetal1", 275.04, 113.4], ["TopMetal1", 275.04, 264.6], ["TopMetal1", 275.04, 415.8], ["TopMetal1", 275.04, 567], ["TopMetal1", 275.04, 718.2], ["TopMetal1", 275.04, 869.4], ["TopMetal1", 275.04, 1020.6], ["TopMetal1", 275.04, 1171.8], ["TopMetal1", 275.04, 1323], ["TopMetal1", 275.04, 1474.2], ["TopMetal1", 275.04, 1625.4], ["TopMetal1", 275.04, 1776.6], ["TopMetal1", 275.04, 1927.8], ["TopMetal1", 275.04, 2079], ["TopMetal1", 275.04, 2230.2], ["TopMetal1", 275.04, 2381.4], ["TopMetal1", 275.04, 2532.6], ["TopMetal1", 275.04, 2683.8], ["TopMetal1", 275.04, 2835], ["TopMetal1", 350.64, 113.4], ["TopMetal1", 350.64, 264.6], ["TopMetal1", 350.64, 415.8], ["TopMetal1", 350.64, 567], ["TopMetal1", 350.64, 718.2], ["TopMetal1", 350.64, 869.4], ["TopMetal1", 350.64, 1020.6], ["TopMetal1", 350.64, 1171.8], ["TopMetal1", 350.64, 1323], ["TopMetal1", 350.64, 1474.2], ["TopMetal1", 350.64, 1625.4], ["TopMetal1", 350.64, 1776.6], ["TopMetal1", 350.64, 1927.8], ["TopMetal1", 350.64, 2079], ["TopMetal1", 350.64, 2230.2], ["TopMetal1", 350.64, 2381.4], ["TopMetal1", 350.64, 2532.6], ["TopMetal1", 350.64, 2683.8], ["TopMetal1", 350.64, 2835], ["TopMetal1", 426.24, 113.4], ["TopMetal1", 426.24, 264.6], ["TopMetal1", 426.24, 415.8], ["TopMetal1", 426.24, 567], ["TopMetal1", 426.24, 718.2], ["TopMetal1", 426.24, 869.4], ["TopMetal1", 426.24, 1020.6], ["TopMetal1", 426.24, 1171.8], ["TopMetal1", 426.24, 1323], ["TopMetal1", 426.24, 1474.2], ["TopMetal1", 426.24, 1625.4], ["TopMetal1", 426.24, 1776.6], ["TopMetal1", 426.24, 1927.8], ["TopMetal1", 426.24, 2079], ["TopMetal1", 426.24, 2230.2], ["TopMetal1", 426.24, 2381.4], ["TopMetal1", 426.24, 2532.6], ["TopMetal1", 426.24, 2683.8], ["TopMetal1", 426.24, 2835], ["TopMetal1", 501.84, 113.4], ["TopMetal1", 501.84, 264.6], ["TopMetal1", 501.84, 415.8], ["TopMetal1", 501.84, 567], ["TopMetal1", 501.84, 718.2], ["TopMetal1", 501.84, 869.4], ["TopMetal1", 501.84, 1020.6], ["TopMetal1", 501.84, 1171.8], ["TopMetal1", 501.84, 1323], ["TopMetal1", 501.84, 1474.2], ["TopMetal1", 501.84, 1625.4], ["TopMetal1", 501.84, 1776.6], ["TopMetal1", 501.84, 1927.8], ["TopMetal1", 501.84, 2079], ["TopMetal1", 501.84, 2230.2], ["TopMetal1", 501.84, 2381.4], ["TopMetal1", 501.84, 2532.6], ["TopMetal1", 501.84, 2683.8], ["TopMetal1", 501.84, 2835], ["TopMetal1", 577.44, 113.4], ["TopMetal1", 577.44, 264.6], ["TopMetal1", 577.44, 415.8], ["TopMetal1", 577.44, 567], ["TopMetal1", 577.44, 718.2], ["TopMetal1", 577.44, 869.4], ["TopMetal1", 577.44, 1020.6], ["TopMetal1", 577.44, 1171.8], ["TopMetal1", 577.44, 1323], ["TopMetal1", 577.44, 1474.2], ["TopMetal1", 577.44, 1625.4], ["TopMetal1", 577.44, 1776.6], ["TopMetal1", 577.44, 1927.8], ["TopMetal1", 577.44, 2079], ["TopMetal1", 577.44, 2230.2], ["TopMetal1", 577.44, 2381.4], ["TopMetal1", 577.44, 2532.6], ["TopMetal1", 577.44, 2683.8], ["TopMetal1", 577.44, 2835], ["TopMetal1", 653.04, 113.4], ["TopMetal1", 653.04, 264.6], ["TopMetal1", 653.04, 415.8], ["TopMetal1", 653.04, 567], ["TopMetal1", 653.04, 718.2], ["TopMetal1", 653.04, 869.4], ["TopMetal1", 653.04, 1020.6], ["TopMetal1", 653.04, 1171.8], ["TopMetal1", 653.04, 1323], ["TopMetal1", 653.04, 1474.2], ["TopMetal1", 653.04, 1625.4], ["TopMetal1", 653.04, 1776.6], ["TopMetal1", 653.04, 1927.8], ["TopMetal1", 653.04, 2079], ["TopMetal1", 653.04, 2230.2], ["TopMetal1", 653.04, 2381.4], ["TopMetal1", 653.04, 2532.6], ["TopMetal1", 653.04, 2683.8], ["TopMetal1", 653.04, 2835], ["TopMetal1", 728.64, 113.4], ["TopMetal1", 728.64, 264.6], ["TopMetal1", 728.64, 415.8], ["TopMetal1", 728.64, 567], ["TopMetal1", 728.64, 718.2], ["TopMetal1", 728.64, 869.4], ["TopMetal1", 728.64, 1020.6], ["TopMetal1", 728.64, 1171.8], ["TopMetal1", 728.64, 1323], ["TopMetal1", 728.64, 1474.2], ["TopMetal1", 728.64, 1625.4], ["TopMetal1", 728.64, 1776.6], ["TopMetal1", 728.64, 1927.8], ["TopMetal1", 728.64, 2079], ["TopMetal1", 728.64, 2230.2], ["TopMetal1", 728.64, 2381.4], ["TopMetal1", 728.64, 2532.6], ["TopMetal1", 728.64, 2683.8], ["TopMetal1", 728.64, 2835], ["TopMetal1", 804.24, 113.4], ["TopMetal1", 804.24, 264.6], ["TopMetal1", 804.24, 415.8], ["TopMetal1", 804.24, 567], ["TopMetal1", 804.24, 718.2], ["TopMetal1", 804.24, 869.4], ["TopMetal1", 804.24, 1020.6], ["TopMetal1", 804.24, 1171.8], ["TopMetal1", 804.24, 1323], ["TopMetal1", 804.24, 1474.2], ["TopMetal1", 804.24, 1625.4], ["TopMetal1", 804.24, 1776.6], ["TopMetal1", 804.24, 1927.8], ["TopMetal1", 804.24, 2079], ["TopMetal1", 804.24, 2230.2], ["TopMetal1", 804.24, 2381.4], ["TopMetal1", 804.24, 2532.6], ["TopMetal1", 804.24, 2683.8], ["TopMetal1", 804.24, 2835], ["TopMetal1", 879.84, 113.4], ["TopMetal1", 879.84, 264.6], ["TopMetal1", 879.84, 415.8], ["TopMetal1", 879.84, 567], ["TopMetal1", 879.84, 718.2], ["TopMetal1", 879.84, 869.4], ["TopMetal1", 879.84, 1020.6], ["TopMetal1", 879.84, 1171.8], ["TopMetal1", 879.84, 1323], ["TopMetal1", 879.84, 1474.2], ["TopMetal1", 879.84, 1625.4], ["TopMetal1", 879.84, 1776.6], ["TopMetal1", 879.84, 1927.8], ["TopMetal1", 879.84, 2079], ["TopMetal1", 879.84, 2230.2], ["TopMetal1", 879.84, 2381.4], ["TopMetal1", 879.84, 2532.6], ["TopMetal1", 879.84, 2683.8], ["TopMetal1", 879.84, 2835], ["TopMetal1", 955.44, 113.4], ["TopMetal1", 955.44, 264.6], ["TopMetal1", 955.44, 415.8], ["TopMetal1", 955.44, 567], ["TopMetal1", 955.44, 718.2], ["TopMetal1", 955.44, 869.4], ["TopMetal1", 955.44, 1020.6], ["TopMetal1", 955.44, 1171.8], ["TopMetal1", 955.44, 1323], ["TopMetal1", 955.44, 1474.2], ["TopMetal1", 955.44, 1625.4], ["TopMetal1", 955.44, 1776.6], ["TopMetal1", 955.44, 1927.8], ["TopMetal1", 955.44, 2079], ["TopMetal1", 955.44, 2230.2], ["TopMetal1", 955.44, 2381.4], ["TopMetal1", 955.44, 2532.6], ["TopMetal1", 955.44, 2683.8], ["TopMetal1", 955.44, 2835], ["TopMetal1", 1031.04, 113.4], ["TopMetal1", 1031.04, 264.6], ["TopMetal1", 1031.04, 415.8], ["TopMetal1", 1031.04, 567], ["TopMetal1", 1031.04, 718.2], ["TopMetal1", 1031.04, 869.4], ["TopMetal1", 1031.04, 1020.6], ["TopMetal1", 1031.04, 1171.8], ["TopMetal1", 1031.04, 1323], ["TopMetal1", 1031.04, 1474.2], ["TopMetal1", 1031.04, 1625.4], ["TopMetal1", 1031.04, 1776.6], ["TopMetal1", 1031.04, 1927.8], ["TopMetal1", 1031.04, 2079], ["TopMetal1", 1031.04, 2230.2], ["TopMetal1", 1031.04, 2381.4], ["TopMetal1", 1031.04, 2532.6], ["TopMetal1", 1031.04, 2683.8], ["TopMetal1", 1031.04, 2835], ["TopMetal1", 1106.64, 113.4], ["TopMetal1", 1106.64, 264.6], ["TopMetal1", 1106.64, 415.8], ["TopMetal1", 1106.64, 567], ["TopMetal1", 1106.64, 718.2], ["TopMetal1", 1106.64, 869.4], ["TopMetal1", 1106.64, 1020.6], ["TopMetal1", 1106.64, 1171.8], ["TopMetal1", 1106.64, 1323], ["TopMetal1", 1106.64, 1474.2], ["TopMetal1", 1106.64, 1625.4], ["TopMetal1", 1106.64, 1776.6], ["TopMetal1", 1106.64, 1927.8], ["TopMetal1", 1106.64, 2079], ["TopMetal1", 1106.64, 2230.2], ["TopMetal1", 1106.64, 2381.4], ["TopMetal1", 1106.64, 2532.6], ["TopMetal1", 1106.64, 2683.8], ["TopMetal1", 1106.64, 2835], ["TopMetal1", 1182.24, 113.4], ["TopMetal1", 1182.24, 264.6], ["TopMetal1", 1182.24, 415.8], ["TopMetal1", 1182.24, 567], ["TopMetal1", 1182.24, 718.2], ["TopMetal1", 1182.24, 869.4], ["TopMetal1", 1182.24, 1020.6], ["TopMetal1", 1182.24, 1171.8], ["TopMetal1", 1182.24, 1323], ["TopMetal1", 1182.24, 1474.2], ["TopMetal1", 1182.24, 1625.4], ["TopMetal1", 1182.24, 1776.6], ["TopMetal1", 1182.24, 1927.8], ["TopMetal1", 1182.24, 2079], ["TopMetal1", 1182.24, 2230.2], ["TopMetal1", 1182.24, 2381.4], ["TopMetal1", 1182.24, 2532.6], ["TopMetal1", 1182.24, 2683.8], ["TopMetal1", 1182.24, 2835], ["TopMetal1", 1257.84, 113.4], ["TopMetal1", 1257.84, 264.6], ["TopMetal1", 1257.84, 415.8], ["TopMetal1", 1257.84, 567], ["TopMetal1", 1257.84, 718.2], ["TopMetal1", 1257.84, 869.4], ["TopMetal1", 1257.84, 1020.6], ["TopMetal1", 1257.84, 1171.8], ["TopMetal1", 1257.84, 1323], ["TopMetal1", 1257.84, 1474.2], ["TopMetal1", 1257.84, 1625.4], ["TopMetal1", 1257.84, 1776.6], ["TopMetal1", 1257.84, 1927.8], ["TopMetal1", 1257.84, 2079], ["TopMetal1", 1257.84, 2230.2], ["TopMetal1", 1257.84, 2381.4], ["TopMetal1", 1257.84, 2532.6], ["TopMetal1", 1257.84, 2683.8], ["TopMetal1", 1257.84, 2835], ["TopMetal1", 1333.44, 113.4], ["TopMetal1", 1333.44, 264.6], ["TopMetal1", 1333.44, 415.8], ["TopMetal1", 1333.44, 567], ["TopMetal1", 1333.44, 718.2], ["TopMetal1", 1333.44, 869.4], ["TopMetal1", 1333.44, 1020.6], ["TopMetal1", 1333.44, 1171.8], ["TopMetal1", 1333.44, 1323], ["TopMetal1", 1333.44, 1474.2], ["TopMetal1", 1333.44, 1625.4], ["TopMetal1", 1333.44, 1776.6], ["TopMetal1", 1333.44, 1927.8], ["TopMetal1", 1333.44, 2079], ["TopMetal1", 1333.44, 2230.2], ["TopMetal1", 1333.44, 2381.4], ["TopMetal1", 1333.44, 2532.6], ["TopMetal1", 1333.44, 2683.8], ["TopMetal1", 1333.44, 2835], ["TopMetal1", 1409.04, 113.4], ["TopMetal1", 1409.04, 264.6], ["TopMetal1", 1409.04, 415.8], ["TopMetal1", 1409.04, 567], ["TopMetal1", 1409.04, 718.2], ["TopMetal1", 1409.04, 869.4], ["TopMetal1", 1409.04, 1020.6], ["TopMetal1", 1409.04, 1171.8], ["TopMetal1", 1409.04, 1323], ["TopMetal1", 1409.04, 1474.2], ["TopMetal1", 1409.04, 1625.4], ["TopMetal1", 1409.04, 1776.6], ["TopMetal1", 1409.04, 1927.8], ["TopMetal1", 1409.04, 2079], ["TopMetal1", 1409.04, 2230.2], ["TopMetal1", 1409.04, 2381.4], ["TopMetal1", 1409.04, 2532.6], ["TopMetal1", 1409.04, 2683.8], ["TopMetal1", 1409.04, 2835], ["TopMetal1", 1484.64, 113.4], ["TopMetal1", 1484.64, 264.6], ["TopMetal1", 1484.64, 415.8], ["TopMetal1", 1484.64, 567], ["TopMetal1", 1484.64, 718.2], ["TopMetal1", 1484.64, 869.4], ["TopMetal1", 1484.64, 1020.6], ["TopMetal1", 1484.64, 1171.8], ["TopMetal1", 1484.64, 1323], ["TopMetal1", 1484.64, 1474.2], ["TopMetal1", 1484.64, 1625.4], ["TopMetal1", 1484.64, 1776.6], ["TopMetal1", 1484.64, 1927.8], ["TopMetal1", 1484.64, 2079], ["TopMetal1", 1484.64, 2230.2], ["TopMetal1", 1484.64, 2381.4], ["TopMetal1", 1484.64, 2532.6], ["TopMetal1", 1484.64, 2683.8], ["TopMetal1", 1484.64, 2835], ["TopMetal1", 1511, 113.4], ["TopMetal1", 1511, 264.6], ["TopMetal1", 1511, 415.8], ["TopMetal1", 1511, 567], ["TopMetal1", 1511, 718.2], ["TopMetal1", 1511, 869.4], ["TopMetal1", 1515.56, 1474.2], ["TopMetal1", 1515.56, 1625.4], ["TopMetal1", 1515.56, 1776.6], ["TopMetal1", 1515.56, 1927.8], ["TopMetal1", 1515.56, 2079], ["TopMetal1", 1515.56, 2230.2], ["TopMetal1", 1515.56, 2381.4], ["TopMetal1", 1515.56, 2532.6], ["TopMetal1", 1515.56, 2683.8], ["TopMetal1", 1515.56, 2835], ["TopMetal1", 1560.24, 113.4], ["TopMetal1", 1560.24, 264.6], ["TopMetal1", 1560.24, 415.8], ["TopMetal1", 1560.24, 567], ["TopMetal1", 1560.24, 718.2], ["TopMetal1", 1560.24, 869.4], ["TopMetal1", 1560.24, 1020.6], ["TopMetal1", 1560.24, 1171.8], ["TopMetal1", 1560.24, 1323], ["TopMetal1", 1560.24, 1474.2], ["TopMetal1", 1635.84, 113.4], ["TopMetal1", 1635.84, 264.6], ["TopMetal1", 1635.84, 415.8], ["TopMetal1", 1635.84, 567], ["TopMetal1", 1635.84, 718.2], ["TopMetal1", 1635.84, 869.4], ["TopMetal1", 1635.84, 1020.6], ["TopMetal1", 1635.84, 1171.8], ["TopMetal1", 1635.84, 1323], ["TopMetal1", 1635.84, 1474.2], ["TopMetal1", 1711.44, 113.4], ["TopMetal1", 1711.44, 264.6], ["TopMetal1", 1711.44, 415.8], ["TopMetal1", 1711.44, 567], ["TopMetal1", 1711.44, 718.2], ["TopMetal1", 1711.44, 869.4], ["TopMetal1", 1711.44, 1020.6], ["TopMetal1", 1711.44, 1171.8], ["TopMetal1", 1711.44, 1323], ["TopMetal1", 1711.44, 1474.2], ["TopMetal1", 1787.04, 113.4], ["TopMetal1", 1787.04, 264.6], ["TopMetal1", 1787.04, 415.8], ["TopMetal1", 1787.04, 567], ["TopMetal1", 1787.04, 718.2], ["TopMetal1", 1787.04, 869.4], ["TopMetal1", 1787.04, 1020.6], ["TopMetal1", 1787.04, 1171.8], ["TopMetal1", 1787.04, 1323], ["TopMetal1", 1787.04, 1474.2], ["TopMetal1", 1862.64, 113.4], ["TopMetal1", 1862.64, 264.6], ["TopMetal1", 1862.64, 415.8], ["TopMetal1", 1862.64, 567], ["TopMetal1", 1862.64, 718.2], ["TopMetal1", 1862.64, 869.4], ["TopMetal1", 1862.64, 1020.6], ["TopMetal1", 1862.64, 1171.8], ["TopMetal1", 1862.64, 1323], ["TopMetal1", 1862.64, 1474.2], ["TopMetal1", 1938.24, 113.4], ["TopMetal1", 1938.24, 264.6], ["TopMetal1", 1938.24, 415.8], ["TopMetal1", 1938.24, 567], ["TopMetal1", 1938.24, 718.2], ["TopMetal1", 1938.24, 869.4], ["TopMetal1", 1938.24, 1020.6], ["TopMetal1", 1938.24, 1171.8], ["TopMetal1", 1938.24, 1323], ["TopMetal1", 1938.24, 1474.2], ["TopMetal1", 2013.84, 113.4], ["TopMetal1", 2013.84, 264.6], ["TopMetal1", 2013.84, 415.8], ["TopMetal1", 2013.84, 567], ["TopMetal1", 2013.84, 718.2], ["TopMetal1", 2013.84, 869.4], ["TopMetal1", 2013.84, 1020.6], ["TopMetal1", 2013.84, 1171.8], ["TopMetal1", 2013.84, 1323], ["TopMetal1", 2013.84, 1474.2], ["TopMetal1", 2089.44, 113.4], ["TopMetal1", 2089.44, 264.6], ["TopMetal1", 2089.44, 415.8], ["TopMetal1", 2089.44, 567], ["TopMetal1", 2089.44, 718.2], ["TopMetal1", 2089.44, 869.4], ["TopMetal1", 2089.44, 1020.6], ["TopMetal1", 2089.44, 1171.8], ["TopMetal1", 2089.44, 1323], ["TopMetal1", 2089.44, 1474.2], ["TopMetal1", 2165.04, 113.4], ["TopMetal1", 2165.04, 264.6], ["TopMetal1", 2165.04, 415.8], ["TopMetal1", 2165.04, 567], ["TopMetal1", 2165.04, 718.2], ["TopMetal1", 2165.04, 869.4], ["TopMetal1", 2165.04, 1020.6], ["TopMetal1", 2165.04, 1171.8], ["TopMetal1", 2165.04, 1323], ["TopMetal1", 2165.04, 1474.2], ["TopMetal1", 2240.64, 113.4], ["TopMetal1", 2240.64, 264.6], ["TopMetal1", 2240.64, 415.8], ["TopMetal1", 2240.64, 567], ["TopMetal1", 2240.64, 718.2], ["TopMetal1", 2240.64, 869.4], ["TopMetal1", 2240.64, 1020.6], ["TopMetal1", 2240.64, 1171.8], ["TopMetal1", 2240.64, 1323], ["TopMetal1", 2240.64, 1474.2], ["TopMetal1", 2316.24, 113.4], ["TopMetal1", 2316.24, 264.6], ["TopMetal1", 2316.24, 415.8], ["TopMetal1", 2316.24, 567], ["TopMetal1", 2316.24, 718.2], ["TopMetal1", 2316.24, 869.4], ["TopMetal1", 2316.24, 1020.6], ["TopMetal1", 2316.24, 1171.8], ["TopMetal1", 2316.24, 1323], ["TopMetal1", 2316.24, 1474.2], ["TopMetal1", 2391.84, 113.4], ["TopMetal1", 2391.84, 264.6], ["TopMetal1", 2391.84, 415.8], ["TopMetal1", 2391.84, 567], ["TopMetal1", 2391.84, 718.2], ["TopMetal1", 2391.84, 869.4], ["TopMetal1", 2391.84, 1020.6], ["TopMetal1", 2391.84, 1171.8], ["TopMetal1", 2391.84, 1323], ["TopMetal1", 2391.84, 1474.2], ["TopMetal1", 2467.44, 113.4], ["TopMetal1", 2467.44, 264.6], ["TopMetal1", 2467.44, 415.8], ["TopMetal1", 2467.44, 567], ["TopMetal1", 2467.44, 718.2], ["TopMetal1", 2467.44, 869.4], ["TopMetal1", 2467.44, 1020.6], ["TopMetal1", 2467.44, 1171.8], ["TopMetal1", 2467.44, 1323], ["TopMetal1", 2467.44, 1474.2], ["TopMetal1", 2543.04, 113.4], ["TopMetal1", 2543.04, 264.6], ["TopMetal1", 2543.04, 415.8], ["TopMetal1", 2543.04, 567], ["TopMetal1", 2543.04, 718.2], ["TopMetal1", 2543.04, 869.4], ["TopMetal1", 2543.04, 1020.6], ["TopMetal1", 2543.04, 1171.8], ["TopMetal1", 2543.04, 1323], ["TopMetal1", 2543.04, 1474.2], ["TopMetal1", 2618.64, 113.4], ["TopMetal1", 2618.64, 264.6], ["TopMetal1", 2618.64, 415.8], ["TopMetal1", 2618.64, 567], ["TopMetal1", 2618.64, 718.2], ["TopMetal1", 2618.64, 869.4], ["TopMetal1", 2618.64, 1020.6], ["TopMetal1", 2618.64, 1171.8], ["TopMetal1", 2618.64, 1323], ["TopMetal1", 2618.64, 1474.2], ["TopMetal1", 2694.24, 113.4], ["TopMetal1", 2694.24, 264.6], ["TopMetal1", 2694.24, 415.8], ["TopMetal1", 2694.24, 567], ["TopMetal1", 2694.24, 718.2], ["TopMetal1", 2694.24, 869.4], ["TopMetal1", 2694.24, 1020.6], ["TopMetal1", 2694.24, 1171.8], ["TopMetal1", 2694.24, 1323], ["TopMetal1", 2694.24, 1474.2], ["TopMetal1", 2769.84, 113.4], ["TopMetal1", 2769.84, 264.6], ["TopMetal1", 2769.84, 415.8], ["TopMetal1", 2769.84, 567], ["TopMetal1", 2769.84, 718.2], ["TopMetal1", 2769.84, 869.4], ["TopMetal1", 2769.84, 1020.6], ["TopMetal1", 2769.84, 1171.8], ["TopMetal1", 2769.84, 1323], ["TopMetal1", 2769.84, 1474.2], ["TopMetal1", 2845.44, 113.4], ["TopMetal1", 2845.44, 264.6], ["TopMetal1", 2845.44, 415.8], ["TopMetal1", 2845.44, 567], ["TopMetal1", 2845.44, 718.2], ["TopMetal1", 2845.44, 869.4], ["TopMetal1", 2845.44, 1020.6], ["TopMetal1", 2845.44, 1171.8], ["TopMetal1", 2845.44, 1323], ["TopMetal1", 2845.44, 1474.2], ["TopMetal1", 2921.04, 113.4], ["TopMetal1", 2921.04, 264.6], ["TopMetal1", 2921.04, 415.8], ["TopMetal1", 2921.04, 567], ["TopMetal1", 2921.04, 718.2], ["TopMetal1", 2921.04, 869.4], ["TopMetal1", 2921.04, 1020.6], ["TopMetal1", 2921.04, 1171.8], ["TopMetal1", 2921.04, 1323], ["TopMetal1", 2921.04, 1474.2], ["TopMetal1", 2996.64, 113.4], ["TopMetal1", 2996.64, 264.6], ["TopMetal1", 2996.64, 415.8], ["TopMetal1", 2996.64, 567], ["TopMetal1", 2996.64, 718.2], ["TopMetal1", 2996.64, 869.4], ["TopMetal1", 2996.64, 1020.6], ["TopMetal1", 2996.64, 1171.8], ["TopMetal1", 2996.64, 1323], ["TopMetal1", 2996.64, 1474.2], ["TopMetal1", 3072.24, 113.4], ["TopMetal1", 3072.24, 264.6], ["TopMetal1", 3072.24, 415.8], ["TopMetal1", 3072.24, 567], ["TopMetal1", 3072.24, 718.2], ["TopMetal1", 3072.24, 869.4], ["TopMetal1", 3072.24, 1020.6], ["TopMetal1", 3072.24, 1171.8], ["TopMetal1", 3072.24, 1323], ["TopMetal1", 3072.24, 1474.2]]
