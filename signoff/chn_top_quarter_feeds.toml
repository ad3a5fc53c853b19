# Assumed TopMetal2 feed points, written by flow/chn_top/feed_points.py --every 2
[power]
sources.VDD = [["TopMetal1", 10.44, 37.8], ["TopMetal1", 10.44, 340.2], ["TopMetal1", 10.44, 642.6], ["TopMetal1", 10.44, 945], ["TopMetal1", 10.44, 1247.4], ["TopMetal1", 10.44, 1549.8], ["TopMetal1", 10.44, 1852.2], ["TopMetal1", 10.44, 2154.6], ["TopMetal1", 10.44, 2457], ["TopMetal1", 10.44, 2759.4], ["TopMetal1", 10.44, 3061.8], ["TopMetal1", 161.64, 37.8], ["TopMetal1", 161.64, 340.2], ["TopMetal1", 161.64, 642.6], ["TopMetal1", 161.64, 945], ["TopMetal1", 161.64, 1247.4], ["TopMetal1", 161.64, 1549.8], ["TopMetal1", 161.64, 1852.2], ["TopMetal1", 161.64, 2154.6], ["TopMetal1", 161.64, 2457], ["TopMetal1", 161.64, 2759.4], ["TopMetal1", 161.64, 3061.8], ["TopMetal1", 312.84, 37.8], ["TopMetal1", 312.84, 340.2], ["TopMetal1", 312.84, 642.6], ["TopMetal1", 312.84, 945], ["TopMetal1", 312.84, 1247.4], ["TopMetal1", 312.84, 1549.8], ["TopMetal1", 312.84, 1852.2], ["TopMetal1", 312.84, 2154.6], ["TopMetal1", 312.84, 2457], ["TopMetal1", 312.84, 2759.4], ["TopMetal1", 312.84, 3061.8], ["TopMetal1", 464.04, 37.8], ["TopMetal1", 464.04, 340.2], ["TopMetal1", 464.04, 642.6], ["TopMetal1", 464.04, 945], ["TopMetal1", 464.04, 1247.4], ["TopMetal1", 464.04, 1549.8], ["TopMetal1", 464.04, 1852.2], ["TopMetal1", 464.04, 2154.6], ["TopMetal1", 464.04, 2457], ["TopMetal1", 464.04, 2759.4], ["TopMetal1", 464.04, 3061.8], ["TopMetal1", 615.24, 37.8], ["TopMetal1", 615.24, 340.2], ["TopMetal1", 615.24, 642.6], ["TopMetal1", 615.24, 945], ["TopMetal1", 615.24, 1247.4], ["TopMetal1", 615.24, 1549.8], ["TopMetal1", 615.24, 1852.2], ["TopMetal1", 615.24, 2154.6], ["TopMetal1", 615.24, 2457], ["TopMetal1", 615.24, 2759.4], ["TopMetal1", 615.24, 3061.8], ["TopMetal1", 766.44, 37.8], ["TopMetal1", 766.44, 340.2], ["TopMetal1", 766.44, 642.6], ["TopMetal1", 766.44, 945], ["TopMetal1", 766.44, 1247.4], ["TopMetal1", 766.44, 1549.8], ["TopMetal1", 766.44, 1852.2], ["TopMetal1", 766.44, 2154.6], ["TopMetal1", 766.44, 2457], ["TopMetal1", 766.44, 2759.4], ["TopMetal1", 766.44, 3061.8], ["TopMetal1", 917.64, 37.8], ["TopMetal1", 917.64, 340.2], ["TopMetal1", 917.64, 642.6], ["TopMetal1", 917.64, 945], ["TopMetal1", 917.64, 1247.4], ["TopMetal1", 917.64, 1549.8], ["TopMetal1", 917.64, 1852.2], ["TopMetal1", 917.64, 2154.6], ["TopMetal1", 917.64, 2457], ["TopMetal1", 917.64, 2759.4], ["TopMetal1", 917.64, 3061.8], ["TopMetal1", 1068.84, 37.8], ["TopMetal1", 1068.84, 340.2], ["TopMetal1", 1068.84, 642.6], ["TopMetal1", 1068.84, 945], ["TopMetal1", 1068.84, 1247.4], ["TopMetal1", 1068.84, 1549.8], ["TopMetal1", 1068.84, 1852.2], ["TopMetal1", 1068.84, 2154.6], ["TopMetal1", 1068.84, 2457], ["TopMetal1", 1068.84, 2759.4], ["TopMetal1", 1068.84, 3061.8], ["TopMetal1", 1220.04, 37.8], ["TopMetal1", 1220.04, 340.2], ["TopMetal1", 1220.04, 642.6], ["TopMetal1", 1220.04, 945], ["TopMetal1", 1220.04, 1247.4], ["TopMetal1", 1220.04, 1549.8], ["TopMetal1", 1220.04, 1852.2], ["TopMetal1", 1220.04, 2154.6], ["TopMetal1", 1220.04, 2457], ["TopMetal1", 1220.04, 2759.4], ["TopMetal1", 1220.04, 3061.8], ["TopMetal1", 1371.24, 37.8], ["TopMetal1", 1371.24, 340.2], ["TopMetal1", 1371.24, 642.6], ["TopMetal1", 1371.24, 945], ["TopMetal1", 1371.24, 1247.4], ["TopMetal1", 1371.24, 1549.8], ["TopMetal1", 1371.24, 1852.2], ["TopMetal1", 1371.24, 2154.6], ["TopMetal1", 1371.24, 2457], ["TopMetal1", 1371.24, 2759.4], ["TopMetal1", 1371.24, 3061.8], ["TopMetal1", 1522.44, 37.8], ["TopMetal1", 1522.44, 340.2], ["TopMetal1", 1522.44, 642.6], ["TopMetal1", 1522.44, 945], ["TopMetal1", 1522.44, 1247.4], ["TopMetal1", 1522.44, 1549.8], ["TopMetal1", 1522.44, 1852.2], ["TopMetal1", 1522.44, 2154.6], ["TopMetal1", 1522.44, 2457], ["TopMetal1", 1522.44, 2759.4], ["TopMetal1", 1522.44, 3061.8], ["TopMetal1", 1673.64, 37.8], ["TopMetal1", 1673.64, 340.2], ["TopMetal1", 1673.64, 642.6], ["TopMetal1", 1673.64, 945], ["TopMetal1", 1673.64, 1247.4], ["TopMetal1", 1673.64, 1549.8], ["TopMetal1", 1824.84, 37.8], ["TopMetal1", 1824.84, 340.2], ["TopMetal1", 1824.84, 642.6], ["TopMetal1", 1824.84, 945], ["TopMetal1", 1824.84, 1247.4], ["TopMetal1", 1824.84, 1549.8], ["TopMetal1", 1976.04, 37.8], ["TopMetal1", 1976.04, 340.2], ["TopMetal1", 1976.04, 642.6], ["TopMetal1", 1976.04, 945], ["TopMetal1", 1976.04, 1247.4], ["TopMetal1", 1976.04, 1549.8], ["TopMetal1", 2127.24, 37.8], ["TopMetal1", 2127.24, 340.2], ["TopMetal1", 2127.24, 642.6], ["TopMetal1", 2127.24, 945], ["TopMetal1", 2127.24, 1247.4], ["TopMetal1", 2127.24, 1549.8], ["TopMetal1", 2278.44, 37.8], ["TopMetal1", 2278.44, 340.2], ["TopMetal1", 2278.44, 642.6], ["TopMetal1", 2278.44, 945], ["TopMetal1", 2278.44, 1247.4], ["TopMetal1", 2278.44, 1549.8], ["TopMetal1", 2429.64, 37.8], ["TopMetal1", 2429.64, 340.2], ["TopMetal1", 2429.64, 642.6], ["TopMetal1", 2429.64, 945], ["TopMetal1", 2429.64, 1247.4], ["TopMetal1", 2429.64, 1549.8], ["TopMetal1", 2580.84, 37.8], ["TopMetal1", 2580.84, 340.2], ["TopMetal1", 2580.84, 642.6], ["TopMetal1", 2580.84, 945], ["TopMetal1", 2580.84, 1247.4], ["TopMetal1", 2580.84, 1549.8], ["TopMetal1", 2732.04, 37.8], ["TopMetal1", 2732.04, 340.2], ["TopMetal1", 2732.04, 642.6], ["TopMetal1", 2732.04, 945], ["TopMetal1", 2732.04, 1247.4], ["TopMetal1", 2732.04, 1549.8], ["TopMetal1", 2883.24, 37.8], ["TopMetal1", 2883.24, 340.2], ["TopMetal1", 2883.24, 642.6], ["TopMetal1", 2883.24, 945], ["TopMetal1", 2883.24, 1247.4], ["TopMetal1", 2883.24, 1549.8], ["TopMetal1", 3034.44, 37.8], ["TopMetal1", 3034.44, 340.2], ["TopMetal1", 3034.44, 642.6], ["TopMetal1", 3034.44, 945], ["TopMetal1", 3034.44, 1247.4], ["TopMetal1", 3034.44, 1549.8]]
sources.VSS = [["TopMetal1", 3.92, 113.4], ["TopMetal1", 3.92, 415.8], ["TopMetal1", 3.92, 718.2], ["TopMetal1", 3.92, 1020.6], ["TopMetal1", 3.92, 1323], ["TopMetal1", 3.92, 1625.4], ["TopMetal1", 3.92, 1927.8], ["TopMetal1", 3.92, 2230.2], ["TopMetal1", 3.92, 2532.6], ["TopMetal1", 3.92, 2835], ["TopMetal1", 3.92, 3137.4], ["TopMetal1", 123.84, 113.4], ["TopMetal1", 123.84, 415.8], ["TopMetal1", 123.84, 718.2], ["TopMetal1", 123.84, 1020.6], ["TopMetal1", 123.84, 1323], ["TopMetal1", 123.84, 1625.4], ["TopMetal1", 123.84, 1927.8], ["TopMetal1", 123.84, 2230.2], ["TopMetal1", 123.84, 2532.6], ["TopMetal1", 123.84, 2835], ["TopMetal1", 123.84, 3137.4], ["TopMetal1", 275.04, 113.4], ["TopMetal1", 275.04, 415.8], ["TopMetal1", 275.04, 718.2], ["TopMetal1", 275.04, 1020.6], ["TopMetal1", 275.04, 1323], ["TopMetal1", 275.04, 1625.4], ["TopMetal1", 275.04, 1927.8], ["TopMetal1", 275.04, 2230.2], ["TopMetal1", 275.04, 2532.6], ["TopMetal1", 275.04, 2835], ["TopMetal1", 275.04, 3137.4], ["TopMetal1", 426.24, 113.4], ["TopMetal1", 426.24, 415.8], ["TopMetal1", 426.24, 718.2], ["TopMetal1", 426.24, 1020.6], ["TopMetal1", 426.24, 1323], ["TopMetal1", 426.24, 1625.4], ["TopMetal1", 426.24, 1927.8], ["TopMetal1", 426.24, 2230.2], ["TopMetal1", 426.24, 2532.6], ["TopMetal1", 426.24, 2835], ["TopMetal1", 426.24, 3137.4], ["TopMetal1", 577.44, 113.4], ["TopMetal1", 577.44, 415.8], ["TopMetal1", 577.44, 718.2], ["TopMetal1", 577.44, 1020.6], ["TopMetal1", 577.44, 1323], ["TopMetal1", 577.44, 1625.4], ["TopMetal1", 577.44, 1927.8], ["TopMetal1", 577.44, 2230.2], ["TopMetal1", 577.44, 2532.6], ["TopMetal1", 577.44, 2835], ["TopMetal1", 577.44, 3137.4], ["TopMetal1", 728.64, 113.4], ["TopMetal1", 728.64, 415.8], ["TopMetal1", 728.64, 718.2], ["TopMetal1", 728.64, 1020.6], ["TopMetal1", 728.64, 1323], ["TopMetal1", 728.64, 1625.4], ["TopMetal1", 728.64, 1927.8], ["TopMetal1", 728.64, 2230.2], ["TopMetal1", 728.64, 2532.6], ["TopMetal1", 728.64, 2835], ["TopMetal1", 728.64, 3137.4], ["TopMetal1", 879.84, 113.4], ["TopMetal1", 879.84, 415.8], ["TopMetal1", 879.84, 718.2], ["TopMetal1", 879.84, 1020.6], ["TopMetal1", 879.84, 1323], ["TopMetal1", 879.84, 1625.4], ["TopMetal1", 879.84, 1927.8], ["TopMetal1", 879.84, 2230.2], ["TopMetal1", 879.84, 2532.6], ["TopMetal1", 879.84, 2835], ["TopMetal1", 879.84, 3137.4], ["TopMetal1", 1031.04, 113.4], ["TopMetal1", 1031.04, 415.8], ["TopMetal1", 1031.04, 718.2], ["TopMetal1", 1031.04, 1020.6], ["TopMetal1", 1031.04, 1323], ["TopMetal1", 1031.04, 1625.4], ["TopMetal1", 1031.04, 1927.8], ["TopMetal1", 1031.04, 2230.2], ["TopMetal1", 1031.04, 2532.6], ["TopMetal1", 1031.04, 2835], ["TopMetal1", 1031.04, 3137.4], ["TopMetal1", 1182.24, 113.4], ["TopMetal1", 1182.24, 415.8], ["TopMetal1", 1182.24, 718.2], ["TopMetal1", 1182.24, 1020.6], ["TopMetal1", 1182.24, 1323], ["TopMetal1", 1182.24, 1625.4], ["TopMetal1", 1182.24, 1927.8], ["TopMetal1", 1182.24, 2230.2], ["TopMetal1", 1182.24, 2532.6], ["TopMetal1", 1182.24, 2835], ["TopMetal1", 1182.24, 3137.4], ["TopMetal1", 1333.44, 113.4], ["TopMetal1", 1333.44, 415.8], ["TopMetal1", 1333.44, 718.2], ["TopMetal1", 1333.44, 1020.6], ["TopMetal1", 1333.44, 1323], ["TopMetal1", 1333.44, 1625.4], ["TopMetal1", 1333.44, 1927.8], ["TopMetal1", 1333.44, 2230.2], ["TopMetal1", 1333.44, 2532.6], ["TopMetal1", 1333.44, 2835], ["TopMetal1", 1333.44, 3137.4], ["TopMetal1", 1484.64, 113.4], ["TopMetal1", 1484.64, 415.8], ["TopMetal1", 1484.64, 718.2], ["TopMetal1", 1484.64, 1020.6], ["TopMetal1", 1484.64, 1323], ["TopMetal1", 1484.64, 1625.4], ["TopMetal1", 1484.64, 1927.8], ["TopMetal1", 1484.64, 2230.2], ["TopMetal1", 1484.64, 2532.6], ["TopMetal1", 1484.64, 2835], ["TopMetal1", 1484.64, 3137.4], ["TopMetal1", 1511, 113.4], ["TopMetal1", 1511, 415.8], ["TopMetal1", 1511, 718.2], ["TopMetal1", 1511, 1020.6], ["TopMetal1", 1515.56, 1927.8], ["TopMetal1", 1515.56, 2230.2], ["TopMetal1", 1515.56, 2532.6], ["TopMetal1", 1515.56, 2835], ["TopMetal1", 1515.56, 3137.4], ["TopMetal1", 1635.84, 113.4], ["TopMetal1", 1635.84, 415.8], ["TopMetal1", 1635.84, 718.2], ["TopMetal1", 1635.84, 1020.6], ["TopMetal1", 1635.84, 1323], ["TopMetal1", 1635.84, 1625.4], ["TopMetal1", 1787.04, 113.4], ["TopMetal1", 1787.04, 415.8], ["TopMetal1", 1787.04, 718.2], ["TopMetal1", 1787.04, 1020.6], ["TopMetal1", 1787.04, 1323], ["TopMetal1", 1787.04, 1625.4], ["TopMetal1", 1938.24, 113.4], ["TopMetal1", 1938.24, 415.8], ["TopMetal1", 1938.24, 718.2], ["TopMetal1", 1938.24, 1020.6], ["TopMetal1", 1938.24, 1323], ["TopMetal1", 1938.24, 1625.4], ["TopMetal1", 2089.44, 113.4], ["TopMetal1", 2089.44, 415.8], ["TopMetal1", 2089.44, 718.2], ["TopMetal1", 2089.44, 1020.6], ["TopMetal1", 2089.44, 1323], ["TopMetal1", 2089.44, 1625.4], ["TopMetal1", 2240.64, 113.4], ["TopMetal1", 2240.64, 415.8], ["TopMetal1", 2240.64, 718.2], ["TopMetal1", 2240.64, 1020.6], ["TopMetal1", 2240.64, 1323], ["TopMetal1", 2240.64, 1625.4], ["TopMetal1", 2391.84, 113.4], ["TopMetal1", 2391.84, 415.8], ["TopMetal1", 2391.84, 718.2], ["TopMetal1", 2391.84, 1020.6], ["TopMetal1", 2391.84, 1323], ["TopMetal1", 2391.84, 1625.4], ["TopMetal1", 2543.04, 113.4], ["TopMetal1", 2543.04, 415.8], ["TopMetal1", 2543.04, 718.2], ["TopMetal1", 2543.04, 1020.6], ["TopMetal1", 2543.04, 1323], ["TopMetal1", 2543.04, 1625.4], ["TopMetal1", 2694.24, 113.4], ["TopMetal1", 2694.24, 415.8], ["TopMetal1", 2694.24, 718.2], ["TopMetal1", 2694.24, 1020.6], ["TopMetal1", 2694.24, 1323], ["TopMetal1", 2694.24, 1625.4], ["TopMetal1", 2845.44, 113.4], ["TopMetal1", 2845.44, 415.8], ["TopMetal1", 2845.44, 718.2], ["TopMetal1", 2845.44, 1020.6], ["TopMetal1", 2845.44, 1323], ["TopMetal1", 2845.44, 1625.4], ["TopMetal1", 2996.64, 113.4], ["TopMetal1", 2996.64, 415.8], ["TopMetal1", 2996.64, 718.2], ["TopMetal1", 2996.64, 1020.6], ["TopMetal1", 2996.64, 1323], ["TopMetal1", 2996.64, 1625.4]]
