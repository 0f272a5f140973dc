# Feed points where the chip's TopMetal2 straps cross the block's TopMetal1 supply pins; written by flow/power_sources.tcl
[power]
sources.VDD = [
  ["TopMetal1", 1044.28, 1033.20],
  ["TopMetal1", 1044.28, 1134.00],
  ["TopMetal1", 1044.28, 1234.80],
  ["TopMetal1", 1044.28, 126.00],
  ["TopMetal1", 1044.28, 1335.60],
  ["TopMetal1", 1044.28, 1436.40],
  ["TopMetal1", 1044.28, 1537.20],
  ["TopMetal1", 1044.28, 1638.00],
  ["TopMetal1", 1044.28, 226.80],
  ["TopMetal1", 1044.28, 25.20],
  ["TopMetal1", 1044.28, 327.60],
  ["TopMetal1", 1044.28, 428.40],
  ["TopMetal1", 1044.28, 529.20],
  ["TopMetal1", 1044.28, 630.00],
  ["TopMetal1", 1044.28, 730.80],
  ["TopMetal1", 1044.28, 831.60],
  ["TopMetal1", 1044.28, 932.40],
  ["TopMetal1", 1119.88, 1033.20],
  ["TopMetal1", 1119.88, 1134.00],
  ["TopMetal1", 1119.88, 1234.80],
  ["TopMetal1", 1119.88, 126.00],
  ["TopMetal1", 1119.88, 1335.60],
  ["TopMetal1", 1119.88, 1436.40],
  ["TopMetal1", 1119.88, 1537.20],
  ["TopMetal1", 1119.88, 1638.00],
  ["TopMetal1", 1119.88, 226.80],
  ["TopMetal1", 1119.88, 25.20],
  ["TopMetal1", 1119.88, 327.60],
  ["TopMetal1", 1119.88, 428.40],
  ["TopMetal1", 1119.88, 529.20],
  ["TopMetal1", 1119.88, 630.00],
  ["TopMetal1", 1119.88, 730.80],
  ["TopMetal1", 1119.88, 831.60],
  ["TopMetal1", 1119.88, 932.40],
  ["TopMetal1", 1195.48, 1033.20],
  ["TopMetal1", 1195.48, 1134.00],
  ["TopMetal1", 1195.48, 1234.80],
  ["TopMetal1", 1195.48, 126.00],
  ["TopMetal1", 1195.48, 1335.60],
  ["TopMetal1", 1195.48, 1436.40],
  ["TopMetal1", 1195.48, 1537.20],
  ["TopMetal1", 1195.48, 1638.00],
  ["TopMetal1", 1195.48, 226.80],
  ["TopMetal1", 1195.48, 25.20],
  ["TopMetal1", 1195.48, 327.60],
  ["TopMetal1", 1195.48, 428.40],
  ["TopMetal1", 1195.48, 529.20],
  ["TopMetal1", 1195.48, 630.00],
  ["TopMetal1", 1195.48, 730.80],
  ["TopMetal1", 1195.48, 831.60],
  ["TopMetal1", 1195.48, 932.40],
  ["TopMetal1", 1271.08, 1033.20],
  ["TopMetal1", 1271.08, 1134.00],
  ["TopMetal1", 1271.08, 1234.80],
  ["TopMetal1", 1271.08, 126.00],
  ["TopMetal1", 1271.08, 1335.60],
  ["TopMetal1", 1271.08, 1436.40],
  ["TopMetal1", 1271.08, 1537.20],
  ["TopMetal1", 1271.08, 1638.00],
  ["TopMetal1", 1271.08, 226.80],
  ["TopMetal1", 1271.08, 25.20],
  ["TopMetal1", 1271.08, 327.60],
  ["TopMetal1", 1271.08, 428.40],
  ["TopMetal1", 1271.08, 529.20],
  ["TopMetal1", 1271.08, 630.00],
  ["TopMetal1", 1271.08, 730.80],
  ["TopMetal1", 1271.08, 831.60],
  ["TopMetal1", 1271.08, 932.40],
  ["TopMetal1", 1346.68, 1033.20],
  ["TopMetal1", 1346.68, 1134.00],
  ["TopMetal1", 1346.68, 1234.80],
  ["TopMetal1", 1346.68, 126.00],
  ["TopMetal1", 1346.68, 1335.60],
  ["TopMetal1", 1346.68, 1436.40],
  ["TopMetal1", 1346.68, 1537.20],
  ["TopMetal1", 1346.68, 1638.00],
  ["TopMetal1", 1346.68, 226.80],
  ["TopMetal1", 1346.68, 25.20],
  ["TopMetal1", 1346.68, 327.60],
  ["TopMetal1", 1346.68, 428.40],
  ["TopMetal1", 1346.68, 529.20],
  ["TopMetal1", 1346.68, 630.00],
  ["TopMetal1", 1346.68, 730.80],
  ["TopMetal1", 1346.68, 831.60],
  ["TopMetal1", 1346.68, 932.40],
  ["TopMetal1", 137.08, 1033.20],
  ["TopMetal1", 137.08, 1134.00],
  ["TopMetal1", 137.08, 1234.80],
  ["TopMetal1", 137.08, 126.00],
  ["TopMetal1", 137.08, 1335.60],
  ["TopMetal1", 137.08, 1436.40],
  ["TopMetal1", 137.08, 1537.20],
  ["TopMetal1", 137.08, 1638.00],
  ["TopMetal1", 137.08, 226.80],
  ["TopMetal1", 137.08, 25.20],
  ["TopMetal1", 137.08, 327.60],
  ["TopMetal1", 137.08, 428.40],
  ["TopMetal1", 137.08, 529.20],
  ["TopMetal1", 137.08, 630.00],
  ["TopMetal1", 137.08, 730.80],
  ["TopMetal1", 137.08, 831.60],
  ["TopMetal1", 137.08, 932.40],
  ["TopMetal1", 1422.28, 1033.20],
  ["TopMetal1", 1422.28, 1134.00],
  ["TopMetal1", 1422.28, 1234.80],
  ["TopMetal1", 1422.28, 126.00],
  ["TopMetal1", 1422.28, 1335.60],
  ["TopMetal1", 1422.28, 1436.40],
  ["TopMetal1", 1422.28, 1537.20],
  ["TopMetal1", 1422.28, 1638.00],
  ["TopMetal1", 1422.28, 226.80],
  ["TopMetal1", 1422.28, 25.20],
  ["TopMetal1", 1422.28, 327.60],
  ["TopMetal1", 1422.28, 428.40],
  ["TopMetal1", 1422.28, 529.20],
  ["TopMetal1", 1422.28, 630.00],
  ["TopMetal1", 1422.28, 730.80],
  ["TopMetal1", 1422.28, 831.60],
  ["TopMetal1", 1422.28, 932.40],
  ["TopMetal1", 1497.88, 1033.20],
  ["TopMetal1", 1497.88, 1134.00],
  ["TopMetal1", 1497.88, 1234.80],
  ["TopMetal1", 1497.88, 126.00],
  ["TopMetal1", 1497.88, 1335.60],
  ["TopMetal1", 1497.88, 1436.40],
  ["TopMetal1", 1497.88, 1537.20],
  ["TopMetal1", 1497.88, 1638.00],
  ["TopMetal1", 1497.88, 226.80],
  ["TopMetal1", 1497.88, 25.20],
  ["TopMetal1", 1497.88, 327.60],
  ["TopMetal1", 1497.88, 428.40],
  ["TopMetal1", 1497.88, 529.20],
  ["TopMetal1", 1497.88, 630.00],
  ["TopMetal1", 1497.88, 730.80],
  ["TopMetal1", 1497.88, 831.60],
  ["TopMetal1", 1497.88, 932.40],
  ["TopMetal1", 1573.48, 1033.20],
  ["TopMetal1", 1573.48, 1134.00],
  ["TopMetal1", 1573.48, 1234.80],
  ["TopMetal1", 1573.48, 126.00],
  ["TopMetal1", 1573.48, 1335.60],
  ["TopMetal1", 1573.48, 1436.40],
  ["TopMetal1", 1573.48, 1537.20],
  ["TopMetal1", 1573.48, 1638.00],
  ["TopMetal1", 1573.48, 226.80],
  ["TopMetal1", 1573.48, 25.20],
  ["TopMetal1", 1573.48, 327.60],
  ["TopMetal1", 1573.48, 428.40],
  ["TopMetal1", 1573.48, 529.20],
  ["TopMetal1", 1573.48, 630.00],
  ["TopMetal1", 1573.48, 730.80],
  ["TopMetal1", 1573.48, 831.60],
  ["TopMetal1", 1573.48, 932.40],
  ["TopMetal1", 1649.08, 1033.20],
  ["TopMetal1", 1649.08, 1134.00],
  ["TopMetal1", 1649.08, 1234.80],
  ["TopMetal1", 1649.08, 126.00],
  ["TopMetal1", 1649.08, 1335.60],
  ["TopMetal1", 1649.08, 1436.40],
  ["TopMetal1", 1649.08, 1537.20],
  ["TopMetal1", 1649.08, 1638.00],
  ["TopMetal1", 1649.08, 226.80],
  ["TopMetal1", 1649.08, 25.20],
  ["TopMetal1", 1649.08, 327.60],
  ["TopMetal1", 1649.08, 428.40],
  ["TopMetal1", 1649.08, 529.20],
  ["TopMetal1", 1649.08, 630.00],
  ["TopMetal1", 1649.08, 730.80],
  ["TopMetal1", 1649.08, 831.60],
  ["TopMetal1", 1649.08, 932.40],
  ["TopMetal1", 1724.68, 1033.20],
  ["TopMetal1", 1724.68, 1134.00],
  ["TopMetal1", 1724.68, 1234.80],
  ["TopMetal1", 1724.68, 126.00],
  ["TopMetal1", 1724.68, 1335.60],
  ["TopMetal1", 1724.68, 1436.40],
  ["TopMetal1", 1724.68, 1537.20],
  ["TopMetal1", 1724.68, 1638.00],
  ["TopMetal1", 1724.68, 226.80],
  ["TopMetal1", 1724.68, 25.20],
  ["TopMetal1", 1724.68, 327.60],
  ["TopMetal1", 1724.68, 428.40],
  ["TopMetal1", 1724.68, 529.20],
  ["TopMetal1", 1724.68, 630.00],
  ["TopMetal1", 1724.68, 730.80],
  ["TopMetal1", 1724.68, 831.60],
  ["TopMetal1", 1724.68, 932.40],
  ["TopMetal1", 1800.28, 1033.20],
  ["TopMetal1", 1800.28, 1134.00],
  ["TopMetal1", 1800.28, 1234.80],
  ["TopMetal1", 1800.28, 126.00],
  ["TopMetal1", 1800.28, 1335.60],
  ["TopMetal1", 1800.28, 1436.40],
  ["TopMetal1", 1800.28, 1537.20],
  ["TopMetal1", 1800.28, 1638.00],
  ["TopMetal1", 1800.28, 226.80],
  ["TopMetal1", 1800.28, 25.20],
  ["TopMetal1", 1800.28, 327.60],
  ["TopMetal1", 1800.28, 428.40],
  ["TopMetal1", 1800.28, 529.20],
  ["TopMetal1", 1800.28, 630.00],
  ["TopMetal1", 1800.28, 730.80],
  ["TopMetal1", 1800.28, 831.60],
  ["TopMetal1", 1800.28, 932.40],
  ["TopMetal1", 1875.88, 1033.20],
  ["TopMetal1", 1875.88, 1134.00],
  ["TopMetal1", 1875.88, 1234.80],
  ["TopMetal1", 1875.88, 126.00],
  ["TopMetal1", 1875.88, 1335.60],
  ["TopMetal1", 1875.88, 1436.40],
  ["TopMetal1", 1875.88, 1537.20],
  ["TopMetal1", 1875.88, 1638.00],
  ["TopMetal1", 1875.88, 226.80],
  ["TopMetal1", 1875.88, 25.20],
  ["TopMetal1", 1875.88, 327.60],
  ["TopMetal1", 1875.88, 428.40],
  ["TopMetal1", 1875.88, 529.20],
  ["TopMetal1", 1875.88, 630.00],
  ["TopMetal1", 1875.88, 730.80],
  ["TopMetal1", 1875.88, 831.60],
  ["TopMetal1", 1875.88, 932.40],
  ["TopMetal1", 1951.48, 1033.20],
  ["TopMetal1", 1951.48, 1134.00],
  ["TopMetal1", 1951.48, 1234.80],
  ["TopMetal1", 1951.48, 126.00],
  ["TopMetal1", 1951.48, 1335.60],
  ["TopMetal1", 1951.48, 1436.40],
  ["TopMetal1", 1951.48, 1537.20],
  ["TopMetal1", 1951.48, 1638.00],
  ["TopMetal1", 1951.48, 226.80],
  ["TopMetal1", 1951.48, 25.20],
  ["TopMetal1", 1951.48, 327.60],
  ["TopMetal1", 1951.48, 428.40],
  ["TopMetal1", 1951.48, 529.20],
  ["TopMetal1", 1951.48, 630.00],
  ["TopMetal1", 1951.48, 730.80],
  ["TopMetal1", 1951.48, 831.60],
  ["TopMetal1", 1951.48, 932.40],
  ["TopMetal1", 2027.08, 1033.20],
  ["TopMetal1", 2027.08, 1134.00],
  ["TopMetal1", 2027.08, 1234.80],
  ["TopMetal1", 2027.08, 126.00],
  ["TopMetal1", 2027.08, 1335.60],
  ["TopMetal1", 2027.08, 1436.40],
  ["TopMetal1", 2027.08, 1537.20],
  ["TopMetal1", 2027.08, 1638.00],
  ["TopMetal1", 2027.08, 226.80],
  ["TopMetal1", 2027.08, 25.20],
  ["TopMetal1", 2027.08, 327.60],
  ["TopMetal1", 2027.08, 428.40],
  ["TopMetal1", 2027.08, 529.20],
  ["TopMetal1", 2027.08, 630.00],
  ["TopMetal1", 2027.08, 730.80],
  ["TopMetal1", 2027.08, 831.60],
  ["TopMetal1", 2027.08, 932.40],
  ["TopMetal1", 2102.68, 1033.20],
  ["TopMetal1", 2102.68, 1134.00],
  ["TopMetal1", 2102.68, 1234.80],
  ["TopMetal1", 2102.68, 126.00],
  ["TopMetal1", 2102.68, 1335.60],
  ["TopMetal1", 2102.68, 1436.40],
  ["TopMetal1", 2102.68, 1537.20],
  ["TopMetal1", 2102.68, 1638.00],
  ["TopMetal1", 2102.68, 226.80],
  ["TopMetal1", 2102.68, 25.20],
  ["TopMetal1", 2102.68, 327.60],
  ["TopMetal1", 2102.68, 428.40],
  ["TopMetal1", 2102.68, 529.20],
  ["TopMetal1", 2102.68, 630.00],
  ["TopMetal1", 2102.68, 730.80],
  ["TopMetal1", 2102.68, 831.60],
  ["TopMetal1", 2102.68, 932.40],
  ["TopMetal1", 212.68, 1033.20],
  ["TopMetal1", 212.68, 1134.00],
  ["TopMetal1", 212.68, 1234.80],
  ["TopMetal1", 212.68, 126.00],
  ["TopMetal1", 212.68, 1335.60],
  ["TopMetal1", 212.68, 1436.40],
  ["TopMetal1", 212.68, 1537.20],
  ["TopMetal1", 212.68, 1638.00],
  ["TopMetal1", 212.68, 226.80],
  ["TopMetal1", 212.68, 25.20],
  ["TopMetal1", 212.68, 327.60],
  ["TopMetal1", 212.68, 428.40],
  ["TopMetal1", 212.68, 529.20],
  ["TopMetal1", 212.68, 630.00],
  ["TopMetal1", 212.68, 730.80],
  ["TopMetal1", 212.68, 831.60],
  ["TopMetal1", 212.68, 932.40],
  ["TopMetal1", 2178.28, 1033.20],
  ["TopMetal1", 2178.28, 1134.00],
  ["TopMetal1", 2178.28, 1234.80],
  ["TopMetal1", 2178.28, 126.00],
  ["TopMetal1", 2178.28, 1335.60],
  ["TopMetal1", 2178.28, 1436.40],
  ["TopMetal1", 2178.28, 1537.20],
  ["TopMetal1", 2178.28, 1638.00],
  ["TopMetal1", 2178.28, 226.80],
  ["TopMetal1", 2178.28, 25.20],
  ["TopMetal1", 2178.28, 327.60],
  ["TopMetal1", 2178.28, 428.40],
  ["TopMetal1", 2178.28, 529.20],
  ["TopMetal1", 2178.28, 630.00],
  ["TopMetal1", 2178.28, 730.80],
  ["TopMetal1", 2178.28, 831.60],
  ["TopMetal1", 2178.28, 932.40],
  ["TopMetal1", 2253.88, 1033.20],
  ["TopMetal1", 2253.88, 1134.00],
  ["TopMetal1", 2253.88, 1234.80],
  ["TopMetal1", 2253.88, 126.00],
  ["TopMetal1", 2253.88, 1335.60],
  ["TopMetal1", 2253.88, 1436.40],
  ["TopMetal1", 2253.88, 1537.20],
  ["TopMetal1", 2253.88, 1638.00],
  ["TopMetal1", 2253.88, 226.80],
  ["TopMetal1", 2253.88, 25.20],
  ["TopMetal1", 2253.88, 327.60],
  ["TopMetal1", 2253.88, 428.40],
  ["TopMetal1", 2253.88, 529.20],
  ["TopMetal1", 2253.88, 630.00],
  ["TopMetal1", 2253.88, 730.80],
  ["TopMetal1", 2253.88, 831.60],
  ["TopMetal1", 2253.88, 932.40],
  ["TopMetal1", 2329.48, 1033.20],
  ["TopMetal1", 2329.48, 1134.00],
  ["TopMetal1", 2329.48, 1234.80],
  ["TopMetal1", 2329.48, 126.00],
  ["TopMetal1", 2329.48, 1335.60],
  ["TopMetal1", 2329.48, 1436.40],
  ["TopMetal1", 2329.48, 1537.20],
  ["TopMetal1", 2329.48, 1638.00],
  ["TopMetal1", 2329.48, 226.80],
  ["TopMetal1", 2329.48, 25.20],
  ["TopMetal1", 2329.48, 327.60],
  ["TopMetal1", 2329.48, 428.40],
  ["TopMetal1", 2329.48, 529.20],
  ["TopMetal1", 2329.48, 630.00],
  ["TopMetal1", 2329.48, 730.80],
  ["TopMetal1", 2329.48, 831.60],
  ["TopMetal1", 2329.48, 932.40],
  ["TopMetal1", 2405.08, 1033.20],
  ["TopMetal1", 2405.08, 1134.00],
  ["TopMetal1", 2405.08, 1234.80],
  ["TopMetal1", 2405.08, 126.00],
  ["TopMetal1", 2405.08, 1335.60],
  ["TopMetal1", 2405.08, 1436.40],
  ["TopMetal1", 2405.08, 1537.20],
  ["TopMetal1", 2405.08, 1638.00],
  ["TopMetal1", 2405.08, 226.80],
  ["TopMetal1", 2405.08, 25.20],
  ["TopMetal1", 2405.08, 327.60],
  ["TopMetal1", 2405.08, 428.40],
  ["TopMetal1", 2405.08, 529.20],
  ["TopMetal1", 2405.08, 630.00],
  ["TopMetal1", 2405.08, 730.80],
  ["TopMetal1", 2405.08, 831.60],
  ["TopMetal1", 2405.08, 932.40],
  ["TopMetal1", 2480.68, 1033.20],
  ["TopMetal1", 2480.68, 1134.00],
  ["TopMetal1", 2480.68, 1234.80],
  ["TopMetal1", 2480.68, 126.00],
  ["TopMetal1", 2480.68, 1335.60],
  ["TopMetal1", 2480.68, 1436.40],
  ["TopMetal1", 2480.68, 1537.20],
  ["TopMetal1", 2480.68, 1638.00],
  ["TopMetal1", 2480.68, 226.80],
  ["TopMetal1", 2480.68, 25.20],
  ["TopMetal1", 2480.68, 327.60],
  ["TopMetal1", 2480.68, 428.40],
  ["TopMetal1", 2480.68, 529.20],
  ["TopMetal1", 2480.68, 630.00],
  ["TopMetal1", 2480.68, 730.80],
  ["TopMetal1", 2480.68, 831.60],
  ["TopMetal1", 2480.68, 932.40],
  ["TopMetal1", 288.28, 1033.20],
  ["TopMetal1", 288.28, 1134.00],
  ["TopMetal1", 288.28, 1234.80],
  ["TopMetal1", 288.28, 126.00],
  ["TopMetal1", 288.28, 1335.60],
  ["TopMetal1", 288.28, 1436.40],
  ["TopMetal1", 288.28, 1537.20],
  ["TopMetal1", 288.28, 1638.00],
  ["TopMetal1", 288.28, 226.80],
  ["TopMetal1", 288.28, 25.20],
  ["TopMetal1", 288.28, 327.60],
  ["TopMetal1", 288.28, 428.40],
  ["TopMetal1", 288.28, 529.20],
  ["TopMetal1", 288.28, 630.00],
  ["TopMetal1", 288.28, 730.80],
  ["TopMetal1", 288.28, 831.60],
  ["TopMetal1", 288.28, 932.40],
  ["TopMetal1", 34.44, 1134.00],
  ["TopMetal1", 34.44, 1234.80],
  ["TopMetal1", 34.44, 1335.60],
  ["TopMetal1", 34.44, 1638.00],
  ["TopMetal1", 34.44, 730.80],
  ["TopMetal1", 34.44, 831.60],
  ["TopMetal1", 363.88, 1033.20],
  ["TopMetal1", 363.88, 1134.00],
  ["TopMetal1", 363.88, 1234.80],
  ["TopMetal1", 363.88, 126.00],
  ["TopMetal1", 363.88, 1335.60],
  ["TopMetal1", 363.88, 1436.40],
  ["TopMetal1", 363.88, 1537.20],
  ["TopMetal1", 363.88, 1638.00],
  ["TopMetal1", 363.88, 226.80],
  ["TopMetal1", 363.88, 25.20],
  ["TopMetal1", 363.88, 327.60],
  ["TopMetal1", 363.88, 428.40],
  ["TopMetal1", 363.88, 529.20],
  ["TopMetal1", 363.88, 630.00],
  ["TopMetal1", 363.88, 730.80],
  ["TopMetal1", 363.88, 831.60],
  ["TopMetal1", 363.88, 932.40],
  ["TopMetal1", 439.48, 1033.20],
  ["TopMetal1", 439.48, 1134.00],
  ["TopMetal1", 439.48, 1234.80],
  ["TopMetal1", 439.48, 126.00],
  ["TopMetal1", 439.48, 1335.60],
  ["TopMetal1", 439.48, 1436.40],
  ["TopMetal1", 439.48, 1537.20],
  ["TopMetal1", 439.48, 1638.00],
  ["TopMetal1", 439.48, 226.80],
  ["TopMetal1", 439.48, 25.20],
  ["TopMetal1", 439.48, 327.60],
  ["TopMetal1", 439.48, 428.40],
  ["TopMetal1", 439.48, 529.20],
  ["TopMetal1", 439.48, 630.00],
  ["TopMetal1", 439.48, 730.80],
  ["TopMetal1", 439.48, 831.60],
  ["TopMetal1", 439.48, 932.40],
  ["TopMetal1", 515.08, 1033.20],
  ["TopMetal1", 515.08, 1134.00],
  ["TopMetal1", 515.08, 1234.80],
  ["TopMetal1", 515.08, 126.00],
  ["TopMetal1", 515.08, 1335.60],
  ["TopMetal1", 515.08, 1436.40],
  ["TopMetal1", 515.08, 1537.20],
  ["TopMetal1", 515.08, 1638.00],
  ["TopMetal1", 515.08, 226.80],
  ["TopMetal1", 515.08, 25.20],
  ["TopMetal1", 515.08, 327.60],
  ["TopMetal1", 515.08, 428.40],
  ["TopMetal1", 515.08, 529.20],
  ["TopMetal1", 515.08, 630.00],
  ["TopMetal1", 515.08, 730.80],
  ["TopMetal1", 515.08, 831.60],
  ["TopMetal1", 515.08, 932.40],
  ["TopMetal1", 590.68, 1033.20],
  ["TopMetal1", 590.68, 1134.00],
  ["TopMetal1", 590.68, 1234.80],
  ["TopMetal1", 590.68, 126.00],
  ["TopMetal1", 590.68, 1335.60],
  ["TopMetal1", 590.68, 1436.40],
  ["TopMetal1", 590.68, 1537.20],
  ["TopMetal1", 590.68, 1638.00],
  ["TopMetal1", 590.68, 226.80],
  ["TopMetal1", 590.68, 25.20],
  ["TopMetal1", 590.68, 327.60],
  ["TopMetal1", 590.68, 428.40],
  ["TopMetal1", 590.68, 529.20],
  ["TopMetal1", 590.68, 630.00],
  ["TopMetal1", 590.68, 730.80],
  ["TopMetal1", 590.68, 831.60],
  ["TopMetal1", 590.68, 932.40],
  ["TopMetal1", 61.48, 1033.20],
  ["TopMetal1", 61.48, 1134.00],
  ["TopMetal1", 61.48, 1234.80],
  ["TopMetal1", 61.48, 126.00],
  ["TopMetal1", 61.48, 1335.60],
  ["TopMetal1", 61.48, 1436.40],
  ["TopMetal1", 61.48, 1537.20],
  ["TopMetal1", 61.48, 1638.00],
  ["TopMetal1", 61.48, 226.80],
  ["TopMetal1", 61.48, 25.20],
  ["TopMetal1", 61.48, 327.60],
  ["TopMetal1", 61.48, 428.40],
  ["TopMetal1", 61.48, 529.20],
  ["TopMetal1", 61.48, 630.00],
  ["TopMetal1", 61.48, 730.80],
  ["TopMetal1", 61.48, 831.60],
  ["TopMetal1", 61.48, 932.40],
  ["TopMetal1", 666.28, 1033.20],
  ["TopMetal1", 666.28, 1134.00],
  ["TopMetal1", 666.28, 1234.80],
  ["TopMetal1", 666.28, 126.00],
  ["TopMetal1", 666.28, 1335.60],
  ["TopMetal1", 666.28, 1436.40],
  ["TopMetal1", 666.28, 1537.20],
  ["TopMetal1", 666.28, 1638.00],
  ["TopMetal1", 666.28, 226.80],
  ["TopMetal1", 666.28, 25.20],
  ["TopMetal1", 666.28, 327.60],
  ["TopMetal1", 666.28, 428.40],
  ["TopMetal1", 666.28, 529.20],
  ["TopMetal1", 666.28, 630.00],
  ["TopMetal1", 666.28, 730.80],
  ["TopMetal1", 666.28, 831.60],
  ["TopMetal1", 666.28, 932.40],
  ["TopMetal1", 741.88, 1033.20],
  ["TopMetal1", 741.88, 1134.00],
  ["TopMetal1", 741.88, 1234.80],
  ["TopMetal1", 741.88, 126.00],
  ["TopMetal1", 741.88, 1335.60],
  ["TopMetal1", 741.88, 1436.40],
  ["TopMetal1", 741.88, 1537.20],
  ["TopMetal1", 741.88, 1638.00],
  ["TopMetal1", 741.88, 226.80],
  ["TopMetal1", 741.88, 25.20],
  ["TopMetal1", 741.88, 327.60],
  ["TopMetal1", 741.88, 428.40],
  ["TopMetal1", 741.88, 529.20],
  ["TopMetal1", 741.88, 630.00],
  ["TopMetal1", 741.88, 730.80],
  ["TopMetal1", 741.88, 831.60],
  ["TopMetal1", 741.88, 932.40],
  ["TopMetal1", 817.48, 1033.20],
  ["TopMetal1", 817.48, 1134.00],
  ["TopMetal1", 817.48, 1234.80],
  ["TopMetal1", 817.48, 126.00],
  ["TopMetal1", 817.48, 1335.60],
  ["TopMetal1", 817.48, 1436.40],
  ["TopMetal1", 817.48, 1537.20],
  ["TopMetal1", 817.48, 1638.00],
  ["TopMetal1", 817.48, 226.80],
  ["TopMetal1", 817.48, 25.20],
  ["TopMetal1", 817.48, 327.60],
  ["TopMetal1", 817.48, 428.40],
  ["TopMetal1", 817.48, 529.20],
  ["TopMetal1", 817.48, 630.00],
  ["TopMetal1", 817.48, 730.80],
  ["TopMetal1", 817.48, 831.60],
  ["TopMetal1", 817.48, 932.40],
  ["TopMetal1", 893.08, 1033.20],
  ["TopMetal1", 893.08, 1134.00],
  ["TopMetal1", 893.08, 1234.80],
  ["TopMetal1", 893.08, 126.00],
  ["TopMetal1", 893.08, 1335.60],
  ["TopMetal1", 893.08, 1436.40],
  ["TopMetal1", 893.08, 1537.20],
  ["TopMetal1", 893.08, 1638.00],
  ["TopMetal1", 893.08, 226.80],
  ["TopMetal1", 893.08, 25.20],
  ["TopMetal1", 893.08, 327.60],
  ["TopMetal1", 893.08, 428.40],
  ["TopMetal1", 893.08, 529.20],
  ["TopMetal1", 893.08, 630.00],
  ["TopMetal1", 893.08, 730.80],
  ["TopMetal1", 893.08, 831.60],
  ["TopMetal1", 893.08, 932.40],
  ["TopMetal1", 968.68, 1033.20],
  ["TopMetal1", 968.68, 1134.00],
  ["TopMetal1", 968.68, 1234.80],
  ["TopMetal1", 968.68, 126.00],
  ["TopMetal1", 968.68, 1335.60],
  ["TopMetal1", 968.68, 1436.40],
  ["TopMetal1", 968.68, 1537.20],
  ["TopMetal1", 968.68, 1638.00],
  ["TopMetal1", 968.68, 226.80],
  ["TopMetal1", 968.68, 25.20],
  ["TopMetal1", 968.68, 327.60],
  ["TopMetal1", 968.68, 428.40],
  ["TopMetal1", 968.68, 529.20],
  ["TopMetal1", 968.68, 630.00],
  ["TopMetal1", 968.68, 730.80],
  ["TopMetal1", 968.68, 831.60],
  ["TopMetal1", 968.68, 932.40]
]
sources.VSS = [
  ["TopMetal1", 1006.48, 1083.60],
  ["TopMetal1", 1006.48, 1184.40],
  ["TopMetal1", 1006.48, 1285.20],
  ["TopMetal1", 1006.48, 1386.00],
  ["TopMetal1", 1006.48, 1486.80],
  ["TopMetal1", 1006.48, 1587.60],
  ["TopMetal1", 1006.48, 1688.40],
  ["TopMetal1", 1006.48, 176.40],
  ["TopMetal1", 1006.48, 277.20],
  ["TopMetal1", 1006.48, 378.00],
  ["TopMetal1", 1006.48, 478.80],
  ["TopMetal1", 1006.48, 579.60],
  ["TopMetal1", 1006.48, 680.40],
  ["TopMetal1", 1006.48, 75.60],
  ["TopMetal1", 1006.48, 781.20],
  ["TopMetal1", 1006.48, 882.00],
  ["TopMetal1", 1006.48, 982.80],
  ["TopMetal1", 1082.08, 1083.60],
  ["TopMetal1", 1082.08, 1184.40],
  ["TopMetal1", 1082.08, 1285.20],
  ["TopMetal1", 1082.08, 1386.00],
  ["TopMetal1", 1082.08, 1486.80],
  ["TopMetal1", 1082.08, 1587.60],
  ["TopMetal1", 1082.08, 1688.40],
  ["TopMetal1", 1082.08, 176.40],
  ["TopMetal1", 1082.08, 277.20],
  ["TopMetal1", 1082.08, 378.00],
  ["TopMetal1", 1082.08, 478.80],
  ["TopMetal1", 1082.08, 579.60],
  ["TopMetal1", 1082.08, 680.40],
  ["TopMetal1", 1082.08, 75.60],
  ["TopMetal1", 1082.08, 781.20],
  ["TopMetal1", 1082.08, 882.00],
  ["TopMetal1", 1082.08, 982.80],
  ["TopMetal1", 1157.68, 1083.60],
  ["TopMetal1", 1157.68, 1184.40],
  ["TopMetal1", 1157.68, 1285.20],
  ["TopMetal1", 1157.68, 1386.00],
  ["TopMetal1", 1157.68, 1486.80],
  ["TopMetal1", 1157.68, 1587.60],
  ["TopMetal1", 1157.68, 1688.40],
  ["TopMetal1", 1157.68, 176.40],
  ["TopMetal1", 1157.68, 277.20],
  ["TopMetal1", 1157.68, 378.00],
  ["TopMetal1", 1157.68, 478.80],
  ["TopMetal1", 1157.68, 579.60],
  ["TopMetal1", 1157.68, 680.40],
  ["TopMetal1", 1157.68, 75.60],
  ["TopMetal1", 1157.68, 781.20],
  ["TopMetal1", 1157.68, 882.00],
  ["TopMetal1", 1157.68, 982.80],
  ["TopMetal1", 1233.28, 1083.60],
  ["TopMetal1", 1233.28, 1184.40],
  ["TopMetal1", 1233.28, 1285.20],
  ["TopMetal1", 1233.28, 1386.00],
  ["TopMetal1", 1233.28, 1486.80],
  ["TopMetal1", 1233.28, 1587.60],
  ["TopMetal1", 1233.28, 1688.40],
  ["TopMetal1", 1233.28, 176.40],
  ["TopMetal1", 1233.28, 277.20],
  ["TopMetal1", 1233.28, 378.00],
  ["TopMetal1", 1233.28, 478.80],
  ["TopMetal1", 1233.28, 579.60],
  ["TopMetal1", 1233.28, 680.40],
  ["TopMetal1", 1233.28, 75.60],
  ["TopMetal1", 1233.28, 781.20],
  ["TopMetal1", 1233.28, 882.00],
  ["TopMetal1", 1233.28, 982.80],
  ["TopMetal1", 1308.88, 1083.60],
  ["TopMetal1", 1308.88, 1184.40],
  ["TopMetal1", 1308.88, 1285.20],
  ["TopMetal1", 1308.88, 1386.00],
  ["TopMetal1", 1308.88, 1486.80],
  ["TopMetal1", 1308.88, 1587.60],
  ["TopMetal1", 1308.88, 1688.40],
  ["TopMetal1", 1308.88, 176.40],
  ["TopMetal1", 1308.88, 277.20],
  ["TopMetal1", 1308.88, 378.00],
  ["TopMetal1", 1308.88, 478.80],
  ["TopMetal1", 1308.88, 579.60],
  ["TopMetal1", 1308.88, 680.40],
  ["TopMetal1", 1308.88, 75.60],
  ["TopMetal1", 1308.88, 781.20],
  ["TopMetal1", 1308.88, 882.00],
  ["TopMetal1", 1308.88, 982.80],
  ["TopMetal1", 1384.48, 1083.60],
  ["TopMetal1", 1384.48, 1184.40],
  ["TopMetal1", 1384.48, 1285.20],
  ["TopMetal1", 1384.48, 1386.00],
  ["TopMetal1", 1384.48, 1486.80],
  ["TopMetal1", 1384.48, 1587.60],
  ["TopMetal1", 1384.48, 1688.40],
  ["TopMetal1", 1384.48, 176.40],
  ["TopMetal1", 1384.48, 277.20],
  ["TopMetal1", 1384.48, 378.00],
  ["TopMetal1", 1384.48, 478.80],
  ["TopMetal1", 1384.48, 579.60],
  ["TopMetal1", 1384.48, 680.40],
  ["TopMetal1", 1384.48, 75.60],
  ["TopMetal1", 1384.48, 781.20],
  ["TopMetal1", 1384.48, 882.00],
  ["TopMetal1", 1384.48, 982.80],
  ["TopMetal1", 1460.08, 1083.60],
  ["TopMetal1", 1460.08, 1184.40],
  ["TopMetal1", 1460.08, 1285.20],
  ["TopMetal1", 1460.08, 1386.00],
  ["TopMetal1", 1460.08, 1486.80],
  ["TopMetal1", 1460.08, 1587.60],
  ["TopMetal1", 1460.08, 1688.40],
  ["TopMetal1", 1460.08, 176.40],
  ["TopMetal1", 1460.08, 277.20],
  ["TopMetal1", 1460.08, 378.00],
  ["TopMetal1", 1460.08, 478.80],
  ["TopMetal1", 1460.08, 579.60],
  ["TopMetal1", 1460.08, 680.40],
  ["TopMetal1", 1460.08, 75.60],
  ["TopMetal1", 1460.08, 781.20],
  ["TopMetal1", 1460.08, 882.00],
  ["TopMetal1", 1460.08, 982.80],
  ["TopMetal1", 1535.68, 1083.60],
  ["TopMetal1", 1535.68, 1184.40],
  ["TopMetal1", 1535.68, 1285.20],
  ["TopMetal1", 1535.68, 1386.00],
  ["TopMetal1", 1535.68, 1486.80],
  ["TopMetal1", 1535.68, 1587.60],
  ["TopMetal1", 1535.68, 1688.40],
  ["TopMetal1", 1535.68, 176.40],
  ["TopMetal1", 1535.68, 277.20],
  ["TopMetal1", 1535.68, 378.00],
  ["TopMetal1", 1535.68, 478.80],
  ["TopMetal1", 1535.68, 579.60],
  ["TopMetal1", 1535.68, 680.40],
  ["TopMetal1", 1535.68, 75.60],
  ["TopMetal1", 1535.68, 781.20],
  ["TopMetal1", 1535.68, 882.00],
  ["TopMetal1", 1535.68, 982.80],
  ["TopMetal1", 1611.28, 1083.60],
  ["TopMetal1", 1611.28, 1184.40],
  ["TopMetal1", 1611.28, 1285.20],
  ["TopMetal1", 1611.28, 1386.00],
  ["TopMetal1", 1611.28, 1486.80],
  ["TopMetal1", 1611.28, 1587.60],
  ["TopMetal1", 1611.28, 1688.40],
  ["TopMetal1", 1611.28, 176.40],
  ["TopMetal1", 1611.28, 277.20],
  ["TopMetal1", 1611.28, 378.00],
  ["TopMetal1", 1611.28, 478.80],
  ["TopMetal1", 1611.28, 579.60],
  ["TopMetal1", 1611.28, 680.40],
  ["TopMetal1", 1611.28, 75.60],
  ["TopMetal1", 1611.28, 781.20],
  ["TopMetal1", 1611.28, 882.00],
  ["TopMetal1", 1611.28, 982.80],
  ["TopMetal1", 1686.88, 1083.60],
  ["TopMetal1", 1686.88, 1184.40],
  ["TopMetal1", 1686.88, 1285.20],
  ["TopMetal1", 1686.88, 1386.00],
  ["TopMetal1", 1686.88, 1486.80],
  ["TopMetal1", 1686.88, 1587.60],
  ["TopMetal1", 1686.88, 1688.40],
  ["TopMetal1", 1686.88, 176.40],
  ["TopMetal1", 1686.88, 277.20],
  ["TopMetal1", 1686.88, 378.00],
  ["TopMetal1", 1686.88, 478.80],
  ["TopMetal1", 1686.88, 579.60],
  ["TopMetal1", 1686.88, 680.40],
  ["TopMetal1", 1686.88, 75.60],
  ["TopMetal1", 1686.88, 781.20],
  ["TopMetal1", 1686.88, 882.00],
  ["TopMetal1", 1686.88, 982.80],
  ["TopMetal1", 174.88, 1083.60],
  ["TopMetal1", 174.88, 1184.40],
  ["TopMetal1", 174.88, 1285.20],
  ["TopMetal1", 174.88, 1386.00],
  ["TopMetal1", 174.88, 1486.80],
  ["TopMetal1", 174.88, 1587.60],
  ["TopMetal1", 174.88, 1688.40],
  ["TopMetal1", 174.88, 176.40],
  ["TopMetal1", 174.88, 277.20],
  ["TopMetal1", 174.88, 378.00],
  ["TopMetal1", 174.88, 478.80],
  ["TopMetal1", 174.88, 579.60],
  ["TopMetal1", 174.88, 680.40],
  ["TopMetal1", 174.88, 75.60],
  ["TopMetal1", 174.88, 781.20],
  ["TopMetal1", 174.88, 882.00],
  ["TopMetal1", 174.88, 982.80],
  ["TopMetal1", 1762.48, 1083.60],
  ["TopMetal1", 1762.48, 1184.40],
  ["TopMetal1", 1762.48, 1285.20],
  ["TopMetal1", 1762.48, 1386.00],
  ["TopMetal1", 1762.48, 1486.80],
  ["TopMetal1", 1762.48, 1587.60],
  ["TopMetal1", 1762.48, 1688.40],
  ["TopMetal1", 1762.48, 176.40],
  ["TopMetal1", 1762.48, 277.20],
  ["TopMetal1", 1762.48, 378.00],
  ["TopMetal1", 1762.48, 478.80],
  ["TopMetal1", 1762.48, 579.60],
  ["TopMetal1", 1762.48, 680.40],
  ["TopMetal1", 1762.48, 75.60],
  ["TopMetal1", 1762.48, 781.20],
  ["TopMetal1", 1762.48, 882.00],
  ["TopMetal1", 1762.48, 982.80],
  ["TopMetal1", 1838.08, 1083.60],
  ["TopMetal1", 1838.08, 1184.40],
  ["TopMetal1", 1838.08, 1285.20],
  ["TopMetal1", 1838.08, 1386.00],
  ["TopMetal1", 1838.08, 1486.80],
  ["TopMetal1", 1838.08, 1587.60],
  ["TopMetal1", 1838.08, 1688.40],
  ["TopMetal1", 1838.08, 176.40],
  ["TopMetal1", 1838.08, 277.20],
  ["TopMetal1", 1838.08, 378.00],
  ["TopMetal1", 1838.08, 478.80],
  ["TopMetal1", 1838.08, 579.60],
  ["TopMetal1", 1838.08, 680.40],
  ["TopMetal1", 1838.08, 75.60],
  ["TopMetal1", 1838.08, 781.20],
  ["TopMetal1", 1838.08, 882.00],
  ["TopMetal1", 1838.08, 982.80],
  ["TopMetal1", 1913.68, 1083.60],
  ["TopMetal1", 1913.68, 1184.40],
  ["TopMetal1", 1913.68, 1285.20],
  ["TopMetal1", 1913.68, 1386.00],
  ["TopMetal1", 1913.68, 1486.80],
  ["TopMetal1", 1913.68, 1587.60],
  ["TopMetal1", 1913.68, 1688.40],
  ["TopMetal1", 1913.68, 176.40],
  ["TopMetal1", 1913.68, 277.20],
  ["TopMetal1", 1913.68, 378.00],
  ["TopMetal1", 1913.68, 478.80],
  ["TopMetal1", 1913.68, 579.60],
  ["TopMetal1", 1913.68, 680.40],
  ["TopMetal1", 1913.68, 75.60],
  ["TopMetal1", 1913.68, 781.20],
  ["TopMetal1", 1913.68, 882.00],
  ["TopMetal1", 1913.68, 982.80],
  ["TopMetal1", 1989.28, 1083.60],
  ["TopMetal1", 1989.28, 1184.40],
  ["TopMetal1", 1989.28, 1285.20],
  ["TopMetal1", 1989.28, 1386.00],
  ["TopMetal1", 1989.28, 1486.80],
  ["TopMetal1", 1989.28, 1587.60],
  ["TopMetal1", 1989.28, 1688.40],
  ["TopMetal1", 1989.28, 176.40],
  ["TopMetal1", 1989.28, 277.20],
  ["TopMetal1", 1989.28, 378.00],
  ["TopMetal1", 1989.28, 478.80],
  ["TopMetal1", 1989.28, 579.60],
  ["TopMetal1", 1989.28, 680.40],
  ["TopMetal1", 1989.28, 75.60],
  ["TopMetal1", 1989.28, 781.20],
  ["TopMetal1", 1989.28, 882.00],
  ["TopMetal1", 1989.28, 982.80],
  ["TopMetal1", 2064.88, 1083.60],
  ["TopMetal1", 2064.88, 1184.40],
  ["TopMetal1", 2064.88, 1285.20],
  ["TopMetal1", 2064.88, 1386.00],
  ["TopMetal1", 2064.88, 1486.80],
  ["TopMetal1", 2064.88, 1587.60],
  ["TopMetal1", 2064.88, 1688.40],
  ["TopMetal1", 2064.88, 176.40],
  ["TopMetal1", 2064.88, 277.20],
  ["TopMetal1", 2064.88, 378.00],
  ["TopMetal1", 2064.88, 478.80],
  ["TopMetal1", 2064.88, 579.60],
  ["TopMetal1", 2064.88, 680.40],
  ["TopMetal1", 2064.88, 75.60],
  ["TopMetal1", 2064.88, 781.20],
  ["TopMetal1", 2064.88, 882.00],
  ["TopMetal1", 2064.88, 982.80],
  ["TopMetal1", 2140.48, 1083.60],
  ["TopMetal1", 2140.48, 1184.40],
  ["TopMetal1", 2140.48, 1285.20],
  ["TopMetal1", 2140.48, 1386.00],
  ["TopMetal1", 2140.48, 1486.80],
  ["TopMetal1", 2140.48, 1587.60],
  ["TopMetal1", 2140.48, 1688.40],
  ["TopMetal1", 2140.48, 176.40],
  ["TopMetal1", 2140.48, 277.20],
  ["TopMetal1", 2140.48, 378.00],
  ["TopMetal1", 2140.48, 478.80],
  ["TopMetal1", 2140.48, 579.60],
  ["TopMetal1", 2140.48, 680.40],
  ["TopMetal1", 2140.48, 75.60],
  ["TopMetal1", 2140.48, 781.20],
  ["TopMetal1", 2140.48, 882.00],
  ["TopMetal1", 2140.48, 982.80],
  ["TopMetal1", 2216.08, 1083.60],
  ["TopMetal1", 2216.08, 1184.40],
  ["TopMetal1", 2216.08, 1285.20],
  ["TopMetal1", 2216.08, 1386.00],
  ["TopMetal1", 2216.08, 1486.80],
  ["TopMetal1", 2216.08, 1587.60],
  ["TopMetal1", 2216.08, 1688.40],
  ["TopMetal1", 2216.08, 176.40],
  ["TopMetal1", 2216.08, 277.20],
  ["TopMetal1", 2216.08, 378.00],
  ["TopMetal1", 2216.08, 478.80],
  ["TopMetal1", 2216.08, 579.60],
  ["TopMetal1", 2216.08, 680.40],
  ["TopMetal1", 2216.08, 75.60],
  ["TopMetal1", 2216.08, 781.20],
  ["TopMetal1", 2216.08, 882.00],
  ["TopMetal1", 2216.08, 982.80],
  ["TopMetal1", 2291.68, 1083.60],
  ["TopMetal1", 2291.68, 1184.40],
  ["TopMetal1", 2291.68, 1285.20],
  ["TopMetal1", 2291.68, 1386.00],
  ["TopMetal1", 2291.68, 1486.80],
  ["TopMetal1", 2291.68, 1587.60],
  ["TopMetal1", 2291.68, 1688.40],
  ["TopMetal1", 2291.68, 176.40],
  ["TopMetal1", 2291.68, 277.20],
  ["TopMetal1", 2291.68, 378.00],
  ["TopMetal1", 2291.68, 478.80],
  ["TopMetal1", 2291.68, 579.60],
  ["TopMetal1", 2291.68, 680.40],
  ["TopMetal1", 2291.68, 75.60],
  ["TopMetal1", 2291.68, 781.20],
  ["TopMetal1", 2291.68, 882.00],
  ["TopMetal1", 2291.68, 982.80],
  ["TopMetal1", 23.68, 1083.60],
  ["TopMetal1", 23.68, 1184.40],
  ["TopMetal1", 23.68, 1285.20],
  ["TopMetal1", 23.68, 1386.00],
  ["TopMetal1", 23.68, 1486.80],
  ["TopMetal1", 23.68, 1587.60],
  ["TopMetal1", 23.68, 1688.40],
  ["TopMetal1", 23.68, 176.40],
  ["TopMetal1", 23.68, 277.20],
  ["TopMetal1", 23.68, 378.00],
  ["TopMetal1", 23.68, 478.80],
  ["TopMetal1", 23.68, 579.60],
  ["TopMetal1", 23.68, 680.40],
  ["TopMetal1", 23.68, 75.60],
  ["TopMetal1", 23.68, 781.20],
  ["TopMetal1", 23.68, 882.00],
  ["TopMetal1", 23.68, 982.80],
  ["TopMetal1", 2367.28, 1083.60],
  ["TopMetal1", 2367.28, 1184.40],
  ["TopMetal1", 2367.28, 1285.20],
  ["TopMetal1", 2367.28, 1386.00],
  ["TopMetal1", 2367.28, 1486.80],
  ["TopMetal1", 2367.28, 1587.60],
  ["TopMetal1", 2367.28, 1688.40],
  ["TopMetal1", 2367.28, 176.40],
  ["TopMetal1", 2367.28, 277.20],
  ["TopMetal1", 2367.28, 378.00],
  ["TopMetal1", 2367.28, 478.80],
  ["TopMetal1", 2367.28, 579.60],
  ["TopMetal1", 2367.28, 680.40],
  ["TopMetal1", 2367.28, 75.60],
  ["TopMetal1", 2367.28, 781.20],
  ["TopMetal1", 2367.28, 882.00],
  ["TopMetal1", 2367.28, 982.80],
  ["TopMetal1", 2442.88, 1083.60],
  ["TopMetal1", 2442.88, 1184.40],
  ["TopMetal1", 2442.88, 1285.20],
  ["TopMetal1", 2442.88, 1386.00],
  ["TopMetal1", 2442.88, 1486.80],
  ["TopMetal1", 2442.88, 1587.60],
  ["TopMetal1", 2442.88, 1688.40],
  ["TopMetal1", 2442.88, 176.40],
  ["TopMetal1", 2442.88, 277.20],
  ["TopMetal1", 2442.88, 378.00],
  ["TopMetal1", 2442.88, 478.80],
  ["TopMetal1", 2442.88, 579.60],
  ["TopMetal1", 2442.88, 680.40],
  ["TopMetal1", 2442.88, 75.60],
  ["TopMetal1", 2442.88, 781.20],
  ["TopMetal1", 2442.88, 882.00],
  ["TopMetal1", 2442.88, 982.80],
  ["TopMetal1", 250.48, 1083.60],
  ["TopMetal1", 250.48, 1184.40],
  ["TopMetal1", 250.48, 1285.20],
  ["TopMetal1", 250.48, 1386.00],
  ["TopMetal1", 250.48, 1486.80],
  ["TopMetal1", 250.48, 1587.60],
  ["TopMetal1", 250.48, 1688.40],
  ["TopMetal1", 250.48, 176.40],
  ["TopMetal1", 250.48, 277.20],
  ["TopMetal1", 250.48, 378.00],
  ["TopMetal1", 250.48, 478.80],
  ["TopMetal1", 250.48, 579.60],
  ["TopMetal1", 250.48, 680.40],
  ["TopMetal1", 250.48, 75.60],
  ["TopMetal1", 250.48, 781.20],
  ["TopMetal1", 250.48, 882.00],
  ["TopMetal1", 250.48, 982.80],
  ["TopMetal1", 2518.48, 1083.60],
  ["TopMetal1", 2518.48, 1184.40],
  ["TopMetal1", 2518.48, 1285.20],
  ["TopMetal1", 2518.48, 1386.00],
  ["TopMetal1", 2518.48, 1486.80],
  ["TopMetal1", 2518.48, 1587.60],
  ["TopMetal1", 2518.48, 1688.40],
  ["TopMetal1", 2518.48, 176.40],
  ["TopMetal1", 2518.48, 277.20],
  ["TopMetal1", 2518.48, 378.00],
  ["TopMetal1", 2518.48, 478.80],
  ["TopMetal1", 2518.48, 579.60],
  ["TopMetal1", 2518.48, 680.40],
  ["TopMetal1", 2518.48, 75.60],
  ["TopMetal1", 2518.48, 781.20],
  ["TopMetal1", 2518.48, 882.00],
  ["TopMetal1", 2518.48, 982.80],
  ["TopMetal1", 326.08, 1083.60],
  ["TopMetal1", 326.08, 1184.40],
  ["TopMetal1", 326.08, 1285.20],
  ["TopMetal1", 326.08, 1386.00],
  ["TopMetal1", 326.08, 1486.80],
  ["TopMetal1", 326.08, 1587.60],
  ["TopMetal1", 326.08, 1688.40],
  ["TopMetal1", 326.08, 176.40],
  ["TopMetal1", 326.08, 277.20],
  ["TopMetal1", 326.08, 378.00],
  ["TopMetal1", 326.08, 478.80],
  ["TopMetal1", 326.08, 579.60],
  ["TopMetal1", 326.08, 680.40],
  ["TopMetal1", 326.08, 75.60],
  ["TopMetal1", 326.08, 781.20],
  ["TopMetal1", 326.08, 882.00],
  ["TopMetal1", 326.08, 982.80],
  ["TopMetal1", 401.68, 1083.60],
  ["TopMetal1", 401.68, 1184.40],
  ["TopMetal1", 401.68, 1285.20],
  ["TopMetal1", 401.68, 1386.00],
  ["TopMetal1", 401.68, 1486.80],
  ["TopMetal1", 401.68, 1587.60],
  ["TopMetal1", 401.68, 1688.40],
  ["TopMetal1", 401.68, 176.40],
  ["TopMetal1", 401.68, 277.20],
  ["TopMetal1", 401.68, 378.00],
  ["TopMetal1", 401.68, 478.80],
  ["TopMetal1", 401.68, 579.60],
  ["TopMetal1", 401.68, 680.40],
  ["TopMetal1", 401.68, 75.60],
  ["TopMetal1", 401.68, 781.20],
  ["TopMetal1", 401.68, 882.00],
  ["TopMetal1", 401.68, 982.80],
  ["TopMetal1", 477.28, 1083.60],
  ["TopMetal1", 477.28, 1184.40],
  ["TopMetal1", 477.28, 1285.20],
  ["TopMetal1", 477.28, 1386.00],
  ["TopMetal1", 477.28, 1486.80],
  ["TopMetal1", 477.28, 1587.60],
  ["TopMetal1", 477.28, 1688.40],
  ["TopMetal1", 477.28, 176.40],
  ["TopMetal1", 477.28, 277.20],
  ["TopMetal1", 477.28, 378.00],
  ["TopMetal1", 477.28, 478.80],
  ["TopMetal1", 477.28, 579.60],
  ["TopMetal1", 477.28, 680.40],
  ["TopMetal1", 477.28, 75.60],
  ["TopMetal1", 477.28, 781.20],
  ["TopMetal1", 477.28, 882.00],
  ["TopMetal1", 477.28, 982.80],
  ["TopMetal1", 552.88, 1083.60],
  ["TopMetal1", 552.88, 1184.40],
  ["TopMetal1", 552.88, 1285.20],
  ["TopMetal1", 552.88, 1386.00],
  ["TopMetal1", 552.88, 1486.80],
  ["TopMetal1", 552.88, 1587.60],
  ["TopMetal1", 552.88, 1688.40],
  ["TopMetal1", 552.88, 176.40],
  ["TopMetal1", 552.88, 277.20],
  ["TopMetal1", 552.88, 378.00],
  ["TopMetal1", 552.88, 478.80],
  ["TopMetal1", 552.88, 579.60],
  ["TopMetal1", 552.88, 680.40],
  ["TopMetal1", 552.88, 75.60],
  ["TopMetal1", 552.88, 781.20],
  ["TopMetal1", 552.88, 882.00],
  ["TopMetal1", 552.88, 982.80],
  ["TopMetal1", 628.48, 1083.60],
  ["TopMetal1", 628.48, 1184.40],
  ["TopMetal1", 628.48, 1285.20],
  ["TopMetal1", 628.48, 1386.00],
  ["TopMetal1", 628.48, 1486.80],
  ["TopMetal1", 628.48, 1587.60],
  ["TopMetal1", 628.48, 1688.40],
  ["TopMetal1", 628.48, 176.40],
  ["TopMetal1", 628.48, 277.20],
  ["TopMetal1", 628.48, 378.00],
  ["TopMetal1", 628.48, 478.80],
  ["TopMetal1", 628.48, 579.60],
  ["TopMetal1", 628.48, 680.40],
  ["TopMetal1", 628.48, 75.60],
  ["TopMetal1", 628.48, 781.20],
  ["TopMetal1", 628.48, 882.00],
  ["TopMetal1", 628.48, 982.80],
  ["TopMetal1", 704.08, 1083.60],
  ["TopMetal1", 704.08, 1184.40],
  ["TopMetal1", 704.08, 1285.20],
  ["TopMetal1", 704.08, 1386.00],
  ["TopMetal1", 704.08, 1486.80],
  ["TopMetal1", 704.08, 1587.60],
  ["TopMetal1", 704.08, 1688.40],
  ["TopMetal1", 704.08, 176.40],
  ["TopMetal1", 704.08, 277.20],
  ["TopMetal1", 704.08, 378.00],
  ["TopMetal1", 704.08, 478.80],
  ["TopMetal1", 704.08, 579.60],
  ["TopMetal1", 704.08, 680.40],
  ["TopMetal1", 704.08, 75.60],
  ["TopMetal1", 704.08, 781.20],
  ["TopMetal1", 704.08, 882.00],
  ["TopMetal1", 704.08, 982.80],
  ["TopMetal1", 779.68, 1083.60],
  ["TopMetal1", 779.68, 1184.40],
  ["TopMetal1", 779.68, 1285.20],
  ["TopMetal1", 779.68, 1386.00],
  ["TopMetal1", 779.68, 1486.80],
  ["TopMetal1", 779.68, 1587.60],
  ["TopMetal1", 779.68, 1688.40],
  ["TopMetal1", 779.68, 176.40],
  ["TopMetal1", 779.68, 277.20],
  ["TopMetal1", 779.68, 378.00],
  ["TopMetal1", 779.68, 478.80],
  ["TopMetal1", 779.68, 579.60],
  ["TopMetal1", 779.68, 680.40],
  ["TopMetal1", 779.68, 75.60],
  ["TopMetal1", 779.68, 781.20],
  ["TopMetal1", 779.68, 882.00],
  ["TopMetal1", 779.68, 982.80],
  ["TopMetal1", 855.28, 1083.60],
  ["TopMetal1", 855.28, 1184.40],
  ["TopMetal1", 855.28, 1285.20],
  ["TopMetal1", 855.28, 1386.00],
  ["TopMetal1", 855.28, 1486.80],
  ["TopMetal1", 855.28, 1587.60],
  ["TopMetal1", 855.28, 1688.40],
  ["TopMetal1", 855.28, 176.40],
  ["TopMetal1", 855.28, 277.20],
  ["TopMetal1", 855.28, 378.00],
  ["TopMetal1", 855.28, 478.80],
  ["TopMetal1", 855.28, 579.60],
  ["TopMetal1", 855.28, 680.40],
  ["TopMetal1", 855.28, 75.60],
  ["TopMetal1", 855.28, 781.20],
  ["TopMetal1", 855.28, 882.00],
  ["TopMetal1", 855.28, 982.80],
  ["TopMetal1", 930.88, 1083.60],
  ["TopMetal1", 930.88, 1184.40],
  ["TopMetal1", 930.88, 1285.20],
  ["TopMetal1", 930.88, 1386.00],
  ["TopMetal1", 930.88, 1486.80],
  ["TopMetal1", 930.88, 1587.60],
  ["TopMetal1", 930.88, 1688.40],
  ["TopMetal1", 930.88, 176.40],
  ["TopMetal1", 930.88, 277.20],
  ["TopMetal1", 930.88, 378.00],
  ["TopMetal1", 930.88, 478.80],
  ["TopMetal1", 930.88, 579.60],
  ["TopMetal1", 930.88, 680.40],
  ["TopMetal1", 930.88, 75.60],
  ["TopMetal1", 930.88, 781.20],
  ["TopMetal1", 930.88, 882.00],
  ["TopMetal1", 930.88, 982.80],
  ["TopMetal1", 99.28, 1083.60],
  ["TopMetal1", 99.28, 1184.40],
  ["TopMetal1", 99.28, 1285.20],
  ["TopMetal1", 99.28, 1386.00],
  ["TopMetal1", 99.28, 1486.80],
  ["TopMetal1", 99.28, 1587.60],
  ["TopMetal1", 99.28, 1688.40],
  ["TopMetal1", 99.28, 176.40],
  ["TopMetal1", 99.28, 277.20],
  ["TopMetal1", 99.28, 378.00],
  ["TopMetal1", 99.28, 478.80],
  ["TopMetal1", 99.28, 579.60],
  ["TopMetal1", 99.28, 680.40],
  ["TopMetal1", 99.28, 75.60],
  ["TopMetal1", 99.28, 781.20],
  ["TopMetal1", 99.28, 882.00],
  ["TopMetal1", 99.28, 982.80]
]
