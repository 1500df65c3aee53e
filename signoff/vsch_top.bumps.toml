# Supply bump feed points of the top, written by scripts/bump_sources.py
# from the layout's M9 straps: 41 VDD and 40 VSS pads on a 50 um grid, each fed on the M9 straps under its 16 um pad
[power]
sources.VDD = [["M9", 29.080, 25.000], ["M9", 23.080, 25.000], ["M9", 17.080, 25.000], ["M9", 131.080, 25.000], ["M9", 125.080, 25.000], ["M9", 119.080, 25.000], ["M9", 227.080, 25.000], ["M9", 221.080, 25.000], ["M9", 329.080, 25.000], ["M9", 323.080, 25.000], ["M9", 317.080, 25.000], ["M9", 431.080, 25.000], ["M9", 425.080, 25.000], ["M9", 419.080, 25.000], ["M9", 527.080, 25.000], ["M9", 521.080, 25.000], ["M9", 629.080, 25.000], ["M9", 623.080, 25.000], ["M9", 617.080, 25.000], ["M9", 731.080, 25.000], ["M9", 725.080, 25.000], ["M9", 719.080, 25.000], ["M9", 827.080, 25.000], ["M9", 821.080, 25.000], ["M9", 929.080, 25.000], ["M9", 923.080, 25.000], ["M9", 917.080, 25.000], ["M9", 1031.080, 25.000], ["M9", 1025.080, 25.000], ["M9", 1019.080, 25.000], ["M9", 1127.080, 25.000], ["M9", 1121.080, 25.000], ["M9", 1229.080, 25.000], ["M9", 1223.080, 25.000], ["M9", 1217.080, 25.000], ["M9", 1331.080, 25.000], ["M9", 1325.080, 25.000], ["M9", 1319.080, 25.000], ["M9", 77.080, 75.000], ["M9", 71.080, 75.000], ["M9", 179.080, 75.000], ["M9", 173.080, 75.000], ["M9", 167.080, 75.000], ["M9", 281.080, 75.000], ["M9", 275.080, 75.000], ["M9", 269.080, 75.000], ["M9", 377.080, 75.000], ["M9", 371.080, 75.000], ["M9", 479.080, 75.000], ["M9", 473.080, 75.000], ["M9", 467.080, 75.000], ["M9", 581.080, 75.000], ["M9", 575.080, 75.000], ["M9", 569.080, 75.000], ["M9", 677.080, 75.000], ["M9", 671.080, 75.000], ["M9", 779.080, 75.000], ["M9", 773.080, 75.000], ["M9", 767.080, 75.000], ["M9", 881.080, 75.000], ["M9", 875.080, 75.000], ["M9", 869.080, 75.000], ["M9", 977.080, 75.000], ["M9", 971.080, 75.000], ["M9", 1079.080, 75.000], ["M9", 1073.080, 75.000], ["M9", 1067.080, 75.000], ["M9", 1181.080, 75.000], ["M9", 1175.080, 75.000], ["M9", 1169.080, 75.000], ["M9", 1277.080, 75.000], ["M9", 1271.080, 75.000], ["M9", 29.080, 125.000], ["M9", 23.080, 125.000], ["M9", 17.080, 125.000], ["M9", 131.080, 125.000], ["M9", 125.080, 125.000], ["M9", 119.080, 125.000], ["M9", 227.080, 125.000], ["M9", 221.080, 125.000], ["M9", 329.080, 125.000], ["M9", 323.080, 125.000], ["M9", 317.080, 125.000], ["M9", 431.080, 125.000], ["M9", 425.080, 125.000], ["M9", 419.080, 125.000], ["M9", 527.080, 125.000], ["M9", 521.080, 125.000], ["M9", 629.080, 125.000], ["M9", 623.080, 125.000], ["M9", 617.080, 125.000], ["M9", 731.080, 125.000], ["M9", 725.080, 125.000], ["M9", 719.080, 125.000], ["M9", 827.080, 125.000], ["M9", 821.080, 125.000], ["M9", 929.080, 125.000], ["M9", 923.080, 125.000], ["M9", 917.080, 125.000], ["M9", 1031.080, 125.000], ["M9", 1025.080, 125.000], ["M9", 1019.080, 125.000], ["M9", 1127.080, 125.000], ["M9", 1121.080, 125.000], ["M9", 1229.080, 125.000], ["M9", 1223.080, 125.000], ["M9", 1217.080, 125.000], ["M9", 1331.080, 125.000], ["M9", 1325.080, 125.000], ["M9", 1319.080, 125.000]]
sources.VSS = [["M9", 80.080, 25.000], ["M9", 74.080, 25.000], ["M9", 68.080, 25.000], ["M9", 182.080, 25.000], ["M9", 176.080, 25.000], ["M9", 170.080, 25.000], ["M9", 278.080, 25.000], ["M9", 272.080, 25.000], ["M9", 380.080, 25.000], ["M9", 374.080, 25.000], ["M9", 368.080, 25.000], ["M9", 482.080, 25.000], ["M9", 476.080, 25.000], ["M9", 470.080, 25.000], ["M9", 578.080, 25.000], ["M9", 572.080, 25.000], ["M9", 680.080, 25.000], ["M9", 674.080, 25.000], ["M9", 668.080, 25.000], ["M9", 782.080, 25.000], ["M9", 776.080, 25.000], ["M9", 770.080, 25.000], ["M9", 878.080, 25.000], ["M9", 872.080, 25.000], ["M9", 980.080, 25.000], ["M9", 974.080, 25.000], ["M9", 968.080, 25.000], ["M9", 1082.080, 25.000], ["M9", 1076.080, 25.000], ["M9", 1070.080, 25.000], ["M9", 1178.080, 25.000], ["M9", 1172.080, 25.000], ["M9", 1280.080, 25.000], ["M9", 1274.080, 25.000], ["M9", 1268.080, 25.000], ["M9", 32.080, 75.000], ["M9", 26.080, 75.000], ["M9", 20.080, 75.000], ["M9", 128.080, 75.000], ["M9", 122.080, 75.000], ["M9", 230.080, 75.000], ["M9", 224.080, 75.000], ["M9", 218.080, 75.000], ["M9", 332.080, 75.000], ["M9", 326.080, 75.000], ["M9", 320.080, 75.000], ["M9", 428.080, 75.000], ["M9", 422.080, 75.000], ["M9", 530.080, 75.000], ["M9", 524.080, 75.000], ["M9", 518.080, 75.000], ["M9", 632.080, 75.000], ["M9", 626.080, 75.000], ["M9", 620.080, 75.000], ["M9", 728.080, 75.000], ["M9", 722.080, 75.000], ["M9", 830.080, 75.000], ["M9", 824.080, 75.000], ["M9", 818.080, 75.000], ["M9", 932.080, 75.000], ["M9", 926.080, 75.000], ["M9", 920.080, 75.000], ["M9", 1028.080, 75.000], ["M9", 1022.080, 75.000], ["M9", 1130.080, 75.000], ["M9", 1124.080, 75.000], ["M9", 1118.080, 75.000], ["M9", 1232.080, 75.000], ["M9", 1226.080, 75.000], ["M9", 1220.080, 75.000], ["M9", 1328.080, 75.000], ["M9", 1322.080, 75.000], ["M9", 80.080, 125.000], ["M9", 74.080, 125.000], ["M9", 68.080, 125.000], ["M9", 182.080, 125.000], ["M9", 176.080, 125.000], ["M9", 170.080, 125.000], ["M9", 278.080, 125.000], ["M9", 272.080, 125.000], ["M9", 380.080, 125.000], ["M9", 374.080, 125.000], ["M9", 368.080, 125.000], ["M9", 482.080, 125.000], ["M9", 476.080, 125.000], ["M9", 470.080, 125.000], ["M9", 578.080, 125.000], ["M9", 572.080, 125.000], ["M9", 680.080, 125.000], ["M9", 674.080, 125.000], ["M9", 668.080, 125.000], ["M9", 782.080, 125.000], ["M9", 776.080, 125.000], ["M9", 770.080, 125.000], ["M9", 878.080, 125.000], ["M9", 872.080, 125.000], ["M9", 980.080, 125.000], ["M9", 974.080, 125.000], ["M9", 968.080, 125.000], ["M9", 1082.080, 125.000], ["M9", 1076.080, 125.000], ["M9", 1070.080, 125.000], ["M9", 1178.080, 125.000], ["M9", 1172.080, 125.000], ["M9", 1280.080, 125.000], ["M9", 1274.080, 125.000], ["M9", 1268.080, 125.000]]
