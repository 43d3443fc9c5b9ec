# written by scripts/bump_sources.py from the top's DEF: feed points of the assumed bumps,
# 16 um every 50 um for each rail, VSS 25 um east of VDD
[power]
sources.VDD = [
  ["M9", 30.080, 18.000], ["M9", 30.080, 20.000], ["M9", 30.080, 22.000], ["M9", 30.080, 24.000], ["M9", 30.080, 26.000],
  ["M9", 30.080, 28.000], ["M9", 30.080, 30.000], ["M9", 30.080, 32.000], ["M9", 24.080, 18.000], ["M9", 24.080, 20.000],
  ["M9", 24.080, 22.000], ["M9", 24.080, 24.000], ["M9", 24.080, 26.000], ["M9", 24.080, 28.000], ["M9", 24.080, 30.000],
  ["M9", 24.080, 32.000], ["M9", 18.080, 18.000], ["M9", 18.080, 20.000], ["M9", 18.080, 22.000], ["M9", 18.080, 24.000],
  ["M9", 18.080, 26.000], ["M9", 18.080, 28.000], ["M9", 18.080, 30.000], ["M9", 18.080, 32.000], ["M9", 30.080, 68.000],
  ["M9", 30.080, 70.000], ["M9", 30.080, 72.000], ["M9", 30.080, 74.000], ["M9", 30.080, 76.000], ["M9", 30.080, 78.000],
  ["M9", 30.080, 80.000], ["M9", 30.080, 82.000], ["M9", 24.080, 68.000], ["M9", 24.080, 70.000], ["M9", 24.080, 72.000],
  ["M9", 24.080, 74.000], ["M9", 24.080, 76.000], ["M9", 24.080, 78.000], ["M9", 24.080, 80.000], ["M9", 24.080, 82.000],
  ["M9", 18.080, 68.000], ["M9", 18.080, 70.000], ["M9", 18.080, 72.000], ["M9", 18.080, 74.000], ["M9", 18.080, 76.000],
  ["M9", 18.080, 78.000], ["M9", 18.080, 80.000], ["M9", 18.080, 82.000], ["M9", 30.080, 118.000], ["M9", 30.080, 120.000],
  ["M9", 30.080, 122.000], ["M9", 30.080, 124.000], ["M9", 30.080, 126.000], ["M9", 30.080, 128.000], ["M9", 30.080, 130.000],
  ["M9", 30.080, 132.000], ["M9", 24.080, 118.000], ["M9", 24.080, 120.000], ["M9", 24.080, 122.000], ["M9", 24.080, 124.000],
  ["M9", 24.080, 126.000], ["M9", 24.080, 128.000], ["M9", 24.080, 130.000], ["M9", 24.080, 132.000], ["M9", 18.080, 118.000],
  ["M9", 18.080, 120.000], ["M9", 18.080, 122.000], ["M9", 18.080, 124.000], ["M9", 18.080, 126.000], ["M9", 18.080, 128.000],
  ["M9", 18.080, 130.000], ["M9", 18.080, 132.000], ["M9", 30.080, 168.000], ["M9", 30.080, 170.000], ["M9", 30.080, 172.000],
  ["M9", 30.080, 174.000], ["M9", 30.080, 176.000], ["M9", 30.080, 178.000], ["M9", 30.080, 180.000], ["M9", 30.080, 182.000],
  ["M9", 24.080, 168.000], ["M9", 24.080, 170.000], ["M9", 24.080, 172.000], ["M9", 24.080, 174.000], ["M9", 24.080, 176.000],
  ["M9", 24.080, 178.000], ["M9", 24.080, 180.000], ["M9", 24.080, 182.000], ["M9", 18.080, 168.000], ["M9", 18.080, 170.000],
  ["M9", 18.080, 172.000], ["M9", 18.080, 174.000], ["M9", 18.080, 176.000], ["M9", 18.080, 178.000], ["M9", 18.080, 180.000],
  ["M9", 18.080, 182.000], ["M9", 30.080, 218.000], ["M9", 30.080, 220.000], ["M9", 30.080, 222.000], ["M9", 30.080, 224.000],
  ["M9", 30.080, 226.000], ["M9", 30.080, 228.000], ["M9", 30.080, 230.000], ["M9", 30.080, 232.000], ["M9", 24.080, 218.000],
  ["M9", 24.080, 220.000], ["M9", 24.080, 222.000], ["M9", 24.080, 224.000], ["M9", 24.080, 226.000], ["M9", 24.080, 228.000],
  ["M9", 24.080, 230.000], ["M9", 24.080, 232.000], ["M9", 18.080, 218.000], ["M9", 18.080, 220.000], ["M9", 18.080, 222.000],
  ["M9", 18.080, 224.000], ["M9", 18.080, 226.000], ["M9", 18.080, 228.000], ["M9", 18.080, 230.000], ["M9", 18.080, 232.000],
  ["M9", 78.080, 18.000], ["M9", 78.080, 20.000], ["M9", 78.080, 22.000], ["M9", 78.080, 24.000], ["M9", 78.080, 26.000],
  ["M9", 78.080, 28.000], ["M9", 78.080, 30.000], ["M9", 78.080, 32.000], ["M9", 72.080, 18.000], ["M9", 72.080, 20.000],
  ["M9", 72.080, 22.000], ["M9", 72.080, 24.000], ["M9", 72.080, 26.000], ["M9", 72.080, 28.000], ["M9", 72.080, 30.000],
  ["M9", 72.080, 32.000], ["M9", 78.080, 68.000], ["M9", 78.080, 70.000], ["M9", 78.080, 72.000], ["M9", 78.080, 74.000],
  ["M9", 78.080, 76.000], ["M9", 78.080, 78.000], ["M9", 78.080, 80.000], ["M9", 78.080, 82.000], ["M9", 72.080, 68.000],
  ["M9", 72.080, 70.000], ["M9", 72.080, 72.000], ["M9", 72.080, 74.000], ["M9", 72.080, 76.000], ["M9", 72.080, 78.000],
  ["M9", 72.080, 80.000], ["M9", 72.080, 82.000], ["M9", 78.080, 118.000], ["M9", 78.080, 120.000], ["M9", 78.080, 122.000],
  ["M9", 78.080, 124.000], ["M9", 78.080, 126.000], ["M9", 78.080, 128.000], ["M9", 78.080, 130.000], ["M9", 78.080, 132.000],
  ["M9", 72.080, 118.000], ["M9", 72.080, 120.000], ["M9", 72.080, 122.000], ["M9", 72.080, 124.000], ["M9", 72.080, 126.000],
  ["M9", 72.080, 128.000], ["M9", 72.080, 130.000], ["M9", 72.080, 132.000], ["M9", 78.080, 168.000], ["M9", 78.080, 170.000],
  ["M9", 78.080, 172.000], ["M9", 78.080, 174.000], ["M9", 78.080, 176.000], ["M9", 78.080, 178.000], ["M9", 78.080, 180.000],
  ["M9", 78.080, 182.000], ["M9", 72.080, 168.000], ["M9", 72.080, 170.000], ["M9", 72.080, 172.000], ["M9", 72.080, 174.000],
  ["M9", 72.080, 176.000], ["M9", 72.080, 178.000], ["M9", 72.080, 180.000], ["M9", 72.080, 182.000], ["M9", 78.080, 218.000],
  ["M9", 78.080, 220.000], ["M9", 78.080, 222.000], ["M9", 78.080, 224.000], ["M9", 78.080, 226.000], ["M9", 78.080, 228.000],
  ["M9", 78.080, 230.000], ["M9", 78.080, 232.000], ["M9", 72.080, 218.000], ["M9", 72.080, 220.000], ["M9", 72.080, 222.000],
  ["M9", 72.080, 224.000], ["M9", 72.080, 226.000], ["M9", 72.080, 228.000], ["M9", 72.080, 230.000], ["M9", 72.080, 232.000],
  ["M9", 126.080, 18.000], ["M9", 126.080, 20.000], ["M9", 126.080, 22.000], ["M9", 126.080, 24.000], ["M9", 126.080, 26.000],
  ["M9", 126.080, 28.000], ["M9", 126.080, 30.000], ["M9", 126.080, 32.000], ["M9", 120.080, 18.000], ["M9", 120.080, 20.000],
  ["M9", 120.080, 22.000], ["M9", 120.080, 24.000], ["M9", 120.080, 26.000], ["M9", 120.080, 28.000], ["M9", 120.080, 30.000],
  ["M9", 120.080, 32.000], ["M9", 126.080, 68.000], ["M9", 126.080, 70.000], ["M9", 126.080, 72.000], ["M9", 126.080, 74.000],
  ["M9", 126.080, 76.000], ["M9", 126.080, 78.000], ["M9", 126.080, 80.000], ["M9", 126.080, 82.000], ["M9", 120.080, 68.000],
  ["M9", 120.080, 70.000], ["M9", 120.080, 72.000], ["M9", 120.080, 74.000], ["M9", 120.080, 76.000], ["M9", 120.080, 78.000],
  ["M9", 120.080, 80.000], ["M9", 120.080, 82.000], ["M9", 126.080, 118.000], ["M9", 126.080, 120.000], ["M9", 126.080, 122.000],
  ["M9", 126.080, 124.000], ["M9", 126.080, 126.000], ["M9", 126.080, 128.000], ["M9", 126.080, 130.000], ["M9", 126.080, 132.000],
  ["M9", 120.080, 118.000], ["M9", 120.080, 120.000], ["M9", 120.080, 122.000], ["M9", 120.080, 124.000], ["M9", 120.080, 126.000],
  ["M9", 120.080, 128.000], ["M9", 120.080, 130.000], ["M9", 120.080, 132.000], ["M9", 126.080, 168.000], ["M9", 126.080, 170.000],
  ["M9", 126.080, 172.000], ["M9", 126.080, 174.000], ["M9", 126.080, 176.000], ["M9", 126.080, 178.000], ["M9", 126.080, 180.000],
  ["M9", 126.080, 182.000], ["M9", 120.080, 168.000], ["M9", 120.080, 170.000], ["M9", 120.080, 172.000], ["M9", 120.080, 174.000],
  ["M9", 120.080, 176.000], ["M9", 120.080, 178.000], ["M9", 120.080, 180.000], ["M9", 120.080, 182.000], ["M9", 126.080, 218.000],
  ["M9", 126.080, 220.000], ["M9", 126.080, 222.000], ["M9", 126.080, 224.000], ["M9", 126.080, 226.000], ["M9", 126.080, 228.000],
  ["M9", 126.080, 230.000], ["M9", 126.080, 232.000], ["M9", 120.080, 218.000], ["M9", 120.080, 220.000], ["M9", 120.080, 222.000],
  ["M9", 120.080, 224.000], ["M9", 120.080, 226.000], ["M9", 120.080, 228.000], ["M9", 120.080, 230.000], ["M9", 120.080, 232.000],
  ["M9", 180.080, 18.000], ["M9", 180.080, 20.000], ["M9", 180.080, 22.000], ["M9", 180.080, 24.000], ["M9", 180.080, 26.000],
  ["M9", 180.080, 28.000], ["M9", 180.080, 30.000], ["M9", 180.080, 32.000], ["M9", 174.080, 18.000], ["M9", 174.080, 20.000],
  ["M9", 174.080, 22.000], ["M9", 174.080, 24.000], ["M9", 174.080, 26.000], ["M9", 174.080, 28.000], ["M9", 174.080, 30.000],
  ["M9", 174.080, 32.000], ["M9", 168.080, 18.000], ["M9", 168.080, 20.000], ["M9", 168.080, 22.000], ["M9", 168.080, 24.000],
  ["M9", 168.080, 26.000], ["M9", 168.080, 28.000], ["M9", 168.080, 30.000], ["M9", 168.080, 32.000], ["M9", 180.080, 68.000],
  ["M9", 180.080, 70.000], ["M9", 180.080, 72.000], ["M9", 180.080, 74.000], ["M9", 180.080, 76.000], ["M9", 180.080, 78.000],
  ["M9", 180.080, 80.000], ["M9", 180.080, 82.000], ["M9", 174.080, 68.000], ["M9", 174.080, 70.000], ["M9", 174.080, 72.000],
  ["M9", 174.080, 74.000], ["M9", 174.080, 76.000], ["M9", 174.080, 78.000], ["M9", 174.080, 80.000], ["M9", 174.080, 82.000],
  ["M9", 168.080, 68.000], ["M9", 168.080, 70.000], ["M9", 168.080, 72.000], ["M9", 168.080, 74.000], ["M9", 168.080, 76.000],
  ["M9", 168.080, 78.000], ["M9", 168.080, 80.000], ["M9", 168.080, 82.000], ["M9", 180.080, 118.000], ["M9", 180.080, 120.000],
  ["M9", 180.080, 122.000], ["M9", 180.080, 124.000], ["M9", 180.080, 126.000], ["M9", 180.080, 128.000], ["M9", 180.080, 130.000],
  ["M9", 180.080, 132.000], ["M9", 174.080, 118.000], ["M9", 174.080, 120.000], ["M9", 174.080, 122.000], ["M9", 174.080, 124.000],
  ["M9", 174.080, 126.000], ["M9", 174.080, 128.000], ["M9", 174.080, 130.000], ["M9", 174.080, 132.000], ["M9", 168.080, 118.000],
  ["M9", 168.080, 120.000], ["M9", 168.080, 122.000], ["M9", 168.080, 124.000], ["M9", 168.080, 126.000], ["M9", 168.080, 128.000],
  ["M9", 168.080, 130.000], ["M9", 168.080, 132.000], ["M9", 180.080, 168.000], ["M9", 180.080, 170.000], ["M9", 180.080, 172.000],
  ["M9", 180.080, 174.000], ["M9", 180.080, 176.000], ["M9", 180.080, 178.000], ["M9", 180.080, 180.000], ["M9", 180.080, 182.000],
  ["M9", 174.080, 168.000], ["M9", 174.080, 170.000], ["M9", 174.080, 172.000], ["M9", 174.080, 174.000], ["M9", 174.080, 176.000],
  ["M9", 174.080, 178.000], ["M9", 174.080, 180.000], ["M9", 174.080, 182.000], ["M9", 168.080, 168.000], ["M9", 168.080, 170.000],
  ["M9", 168.080, 172.000], ["M9", 168.080, 174.000], ["M9", 168.080, 176.000], ["M9", 168.080, 178.000], ["M9", 168.080, 180.000],
  ["M9", 168.080, 182.000], ["M9", 180.080, 218.000], ["M9", 180.080, 220.000], ["M9", 180.080, 222.000], ["M9", 180.080, 224.000],
  ["M9", 180.080, 226.000], ["M9", 180.080, 228.000], ["M9", 180.080, 230.000], ["M9", 180.080, 232.000], ["M9", 174.080, 218.000],
  ["M9", 174.080, 220.000], ["M9", 174.080, 222.000], ["M9", 174.080, 224.000], ["M9", 174.080, 226.000], ["M9", 174.080, 228.000],
  ["M9", 174.080, 230.000], ["M9", 174.080, 232.000], ["M9", 168.080, 218.000], ["M9", 168.080, 220.000], ["M9", 168.080, 222.000],
  ["M9", 168.080, 224.000], ["M9", 168.080, 226.000], ["M9", 168.080, 228.000], ["M9", 168.080, 230.000], ["M9", 168.080, 232.000],
  ["M9", 228.080, 18.000], ["M9", 228.080, 20.000], ["M9", 228.080, 22.000], ["M9", 228.080, 24.000], ["M9", 228.080, 26.000],
  ["M9", 228.080, 28.000], ["M9", 228.080, 30.000], ["M9", 228.080, 32.000], ["M9", 222.080, 18.000], ["M9", 222.080, 20.000],
  ["M9", 222.080, 22.000], ["M9", 222.080, 24.000], ["M9", 222.080, 26.000], ["M9", 222.080, 28.000], ["M9", 222.080, 30.000],
  ["M9", 222.080, 32.000], ["M9", 228.080, 68.000], ["M9", 228.080, 70.000], ["M9", 228.080, 72.000], ["M9", 228.080, 74.000],
  ["M9", 228.080, 76.000], ["M9", 228.080, 78.000], ["M9", 228.080, 80.000], ["M9", 228.080, 82.000], ["M9", 222.080, 68.000],
  ["M9", 222.080, 70.000], ["M9", 222.080, 72.000], ["M9", 222.080, 74.000], ["M9", 222.080, 76.000], ["M9", 222.080, 78.000],
  ["M9", 222.080, 80.000], ["M9", 222.080, 82.000], ["M9", 228.080, 118.000], ["M9", 228.080, 120.000], ["M9", 228.080, 122.000],
  ["M9", 228.080, 124.000], ["M9", 228.080, 126.000], ["M9", 228.080, 128.000], ["M9", 228.080, 130.000], ["M9", 228.080, 132.000],
  ["M9", 222.080, 118.000], ["M9", 222.080, 120.000], ["M9", 222.080, 122.000], ["M9", 222.080, 124.000], ["M9", 222.080, 126.000],
  ["M9", 222.080, 128.000], ["M9", 222.080, 130.000], ["M9", 222.080, 132.000], ["M9", 228.080, 168.000], ["M9", 228.080, 170.000],
  ["M9", 228.080, 172.000], ["M9", 228.080, 174.000], ["M9", 228.080, 176.000], ["M9", 228.080, 178.000], ["M9", 228.080, 180.000],
  ["M9", 228.080, 182.000], ["M9", 222.080, 168.000], ["M9", 222.080, 170.000], ["M9", 222.080, 172.000], ["M9", 222.080, 174.000],
  ["M9", 222.080, 176.000], ["M9", 222.080, 178.000], ["M9", 222.080, 180.000], ["M9", 222.080, 182.000], ["M9", 228.080, 218.000],
  ["M9", 228.080, 220.000], ["M9", 228.080, 222.000], ["M9", 228.080, 224.000], ["M9", 228.080, 226.000], ["M9", 228.080, 228.000],
  ["M9", 228.080, 230.000], ["M9", 228.080, 232.000], ["M9", 222.080, 218.000], ["M9", 222.080, 220.000], ["M9", 222.080, 222.000],
  ["M9", 222.080, 224.000], ["M9", 222.080, 226.000], ["M9", 222.080, 228.000], ["M9", 222.080, 230.000], ["M9", 222.080, 232.000],
  ["M9", 276.080, 18.000], ["M9", 276.080, 20.000], ["M9", 276.080, 22.000], ["M9", 276.080, 24.000], ["M9", 276.080, 26.000],
  ["M9", 276.080, 28.000], ["M9", 276.080, 30.000], ["M9", 276.080, 32.000], ["M9", 270.080, 18.000], ["M9", 270.080, 20.000],
  ["M9", 270.080, 22.000], ["M9", 270.080, 24.000], ["M9", 270.080, 26.000], ["M9", 270.080, 28.000], ["M9", 270.080, 30.000],
  ["M9", 270.080, 32.000], ["M9", 276.080, 68.000], ["M9", 276.080, 70.000], ["M9", 276.080, 72.000], ["M9", 276.080, 74.000],
  ["M9", 276.080, 76.000], ["M9", 276.080, 78.000], ["M9", 276.080, 80.000], ["M9", 276.080, 82.000], ["M9", 270.080, 68.000],
  ["M9", 270.080, 70.000], ["M9", 270.080, 72.000], ["M9", 270.080, 74.000], ["M9", 270.080, 76.000], ["M9", 270.080, 78.000],
  ["M9", 270.080, 80.000], ["M9", 270.080, 82.000], ["M9", 276.080, 118.000], ["M9", 276.080, 120.000], ["M9", 276.080, 122.000],
  ["M9", 276.080, 124.000], ["M9", 276.080, 126.000], ["M9", 276.080, 128.000], ["M9", 276.080, 130.000], ["M9", 276.080, 132.000],
  ["M9", 270.080, 118.000], ["M9", 270.080, 120.000], ["M9", 270.080, 122.000], ["M9", 270.080, 124.000], ["M9", 270.080, 126.000],
  ["M9", 270.080, 128.000], ["M9", 270.080, 130.000], ["M9", 270.080, 132.000], ["M9", 276.080, 168.000], ["M9", 276.080, 170.000],
  ["M9", 276.080, 172.000], ["M9", 276.080, 174.000], ["M9", 276.080, 176.000], ["M9", 276.080, 178.000], ["M9", 276.080, 180.000],
  ["M9", 276.080, 182.000], ["M9", 270.080, 168.000], ["M9", 270.080, 170.000], ["M9", 270.080, 172.000], ["M9", 270.080, 174.000],
  ["M9", 270.080, 176.000], ["M9", 270.080, 178.000], ["M9", 270.080, 180.000], ["M9", 270.080, 182.000], ["M9", 276.080, 218.000],
  ["M9", 276.080, 220.000], ["M9", 276.080, 222.000], ["M9", 276.080, 224.000], ["M9", 276.080, 226.000], ["M9", 276.080, 228.000],
  ["M9", 276.080, 230.000], ["M9", 276.080, 232.000], ["M9", 270.080, 218.000], ["M9", 270.080, 220.000], ["M9", 270.080, 222.000],
  ["M9", 270.080, 224.000], ["M9", 270.080, 226.000], ["M9", 270.080, 228.000], ["M9", 270.080, 230.000], ["M9", 270.080, 232.000],
]
sources.VSS = [
  ["M9", 51.080, 18.000], ["M9", 51.080, 20.000], ["M9", 51.080, 22.000], ["M9", 51.080, 24.000], ["M9", 51.080, 26.000],
  ["M9", 51.080, 28.000], ["M9", 51.080, 30.000], ["M9", 51.080, 32.000], ["M9", 45.080, 18.000], ["M9", 45.080, 20.000],
  ["M9", 45.080, 22.000], ["M9", 45.080, 24.000], ["M9", 45.080, 26.000], ["M9", 45.080, 28.000], ["M9", 45.080, 30.000],
  ["M9", 45.080, 32.000], ["M9", 51.080, 68.000], ["M9", 51.080, 70.000], ["M9", 51.080, 72.000], ["M9", 51.080, 74.000],
  ["M9", 51.080, 76.000], ["M9", 51.080, 78.000], ["M9", 51.080, 80.000], ["M9", 51.080, 82.000], ["M9", 45.080, 68.000],
  ["M9", 45.080, 70.000], ["M9", 45.080, 72.000], ["M9", 45.080, 74.000], ["M9", 45.080, 76.000], ["M9", 45.080, 78.000],
  ["M9", 45.080, 80.000], ["M9", 45.080, 82.000], ["M9", 51.080, 118.000], ["M9", 51.080, 120.000], ["M9", 51.080, 122.000],
  ["M9", 51.080, 124.000], ["M9", 51.080, 126.000], ["M9", 51.080, 128.000], ["M9", 51.080, 130.000], ["M9", 51.080, 132.000],
  ["M9", 45.080, 118.000], ["M9", 45.080, 120.000], ["M9", 45.080, 122.000], ["M9", 45.080, 124.000], ["M9", 45.080, 126.000],
  ["M9", 45.080, 128.000], ["M9", 45.080, 130.000], ["M9", 45.080, 132.000], ["M9", 51.080, 168.000], ["M9", 51.080, 170.000],
  ["M9", 51.080, 172.000], ["M9", 51.080, 174.000], ["M9", 51.080, 176.000], ["M9", 51.080, 178.000], ["M9", 51.080, 180.000],
  ["M9", 51.080, 182.000], ["M9", 45.080, 168.000], ["M9", 45.080, 170.000], ["M9", 45.080, 172.000], ["M9", 45.080, 174.000],
  ["M9", 45.080, 176.000], ["M9", 45.080, 178.000], ["M9", 45.080, 180.000], ["M9", 45.080, 182.000], ["M9", 51.080, 218.000],
  ["M9", 51.080, 220.000], ["M9", 51.080, 222.000], ["M9", 51.080, 224.000], ["M9", 51.080, 226.000], ["M9", 51.080, 228.000],
  ["M9", 51.080, 230.000], ["M9", 51.080, 232.000], ["M9", 45.080, 218.000], ["M9", 45.080, 220.000], ["M9", 45.080, 222.000],
  ["M9", 45.080, 224.000], ["M9", 45.080, 226.000], ["M9", 45.080, 228.000], ["M9", 45.080, 230.000], ["M9", 45.080, 232.000],
  ["M9", 105.080, 18.000], ["M9", 105.080, 20.000], ["M9", 105.080, 22.000], ["M9", 105.080, 24.000], ["M9", 105.080, 26.000],
  ["M9", 105.080, 28.000], ["M9", 105.080, 30.000], ["M9", 105.080, 32.000], ["M9", 99.080, 18.000], ["M9", 99.080, 20.000],
  ["M9", 99.080, 22.000], ["M9", 99.080, 24.000], ["M9", 99.080, 26.000], ["M9", 99.080, 28.000], ["M9", 99.080, 30.000],
  ["M9", 99.080, 32.000], ["M9", 93.080, 18.000], ["M9", 93.080, 20.000], ["M9", 93.080, 22.000], ["M9", 93.080, 24.000],
  ["M9", 93.080, 26.000], ["M9", 93.080, 28.000], ["M9", 93.080, 30.000], ["M9", 93.080, 32.000], ["M9", 105.080, 68.000],
  ["M9", 105.080, 70.000], ["M9", 105.080, 72.000], ["M9", 105.080, 74.000], ["M9", 105.080, 76.000], ["M9", 105.080, 78.000],
  ["M9", 105.080, 80.000], ["M9", 105.080, 82.000], ["M9", 99.080, 68.000], ["M9", 99.080, 70.000], ["M9", 99.080, 72.000],
  ["M9", 99.080, 74.000], ["M9", 99.080, 76.000], ["M9", 99.080, 78.000], ["M9", 99.080, 80.000], ["M9", 99.080, 82.000],
  ["M9", 93.080, 68.000], ["M9", 93.080, 70.000], ["M9", 93.080, 72.000], ["M9", 93.080, 74.000], ["M9", 93.080, 76.000],
  ["M9", 93.080, 78.000], ["M9", 93.080, 80.000], ["M9", 93.080, 82.000], ["M9", 105.080, 118.000], ["M9", 105.080, 120.000],
  ["M9", 105.080, 122.000], ["M9", 105.080, 124.000], ["M9", 105.080, 126.000], ["M9", 105.080, 128.000], ["M9", 105.080, 130.000],
  ["M9", 105.080, 132.000], ["M9", 99.080, 118.000], ["M9", 99.080, 120.000], ["M9", 99.080, 122.000], ["M9", 99.080, 124.000],
  ["M9", 99.080, 126.000], ["M9", 99.080, 128.000], ["M9", 99.080, 130.000], ["M9", 99.080, 132.000], ["M9", 93.080, 118.000],
  ["M9", 93.080, 120.000], ["M9", 93.080, 122.000], ["M9", 93.080, 124.000], ["M9", 93.080, 126.000], ["M9", 93.080, 128.000],
  ["M9", 93.080, 130.000], ["M9", 93.080, 132.000], ["M9", 105.080, 168.000], ["M9", 105.080, 170.000], ["M9", 105.080, 172.000],
  ["M9", 105.080, 174.000], ["M9", 105.080, 176.000], ["M9", 105.080, 178.000], ["M9", 105.080, 180.000], ["M9", 105.080, 182.000],
  ["M9", 99.080, 168.000], ["M9", 99.080, 170.000], ["M9", 99.080, 172.000], ["M9", 99.080, 174.000], ["M9", 99.080, 176.000],
  ["M9", 99.080, 178.000], ["M9", 99.080, 180.000], ["M9", 99.080, 182.000], ["M9", 93.080, 168.000], ["M9", 93.080, 170.000],
  ["M9", 93.080, 172.000], ["M9", 93.080, 174.000], ["M9", 93.080, 176.000], ["M9", 93.080, 178.000], ["M9", 93.080, 180.000],
  ["M9", 93.080, 182.000], ["M9", 105.080, 218.000], ["M9", 105.080, 220.000], ["M9", 105.080, 222.000], ["M9", 105.080, 224.000],
  ["M9", 105.080, 226.000], ["M9", 105.080, 228.000], ["M9", 105.080, 230.000], ["M9", 105.080, 232.000], ["M9", 99.080, 218.000],
  ["M9", 99.080, 220.000], ["M9", 99.080, 222.000], ["M9", 99.080, 224.000], ["M9", 99.080, 226.000], ["M9", 99.080, 228.000],
  ["M9", 99.080, 230.000], ["M9", 99.080, 232.000], ["M9", 93.080, 218.000], ["M9", 93.080, 220.000], ["M9", 93.080, 222.000],
  ["M9", 93.080, 224.000], ["M9", 93.080, 226.000], ["M9", 93.080, 228.000], ["M9", 93.080, 230.000], ["M9", 93.080, 232.000],
  ["M9", 153.080, 18.000], ["M9", 153.080, 20.000], ["M9", 153.080, 22.000], ["M9", 153.080, 24.000], ["M9", 153.080, 26.000],
  ["M9", 153.080, 28.000], ["M9", 153.080, 30.000], ["M9", 153.080, 32.000], ["M9", 147.080, 18.000], ["M9", 147.080, 20.000],
  ["M9", 147.080, 22.000], ["M9", 147.080, 24.000], ["M9", 147.080, 26.000], ["M9", 147.080, 28.000], ["M9", 147.080, 30.000],
  ["M9", 147.080, 32.000], ["M9", 153.080, 68.000], ["M9", 153.080, 70.000], ["M9", 153.080, 72.000], ["M9", 153.080, 74.000],
  ["M9", 153.080, 76.000], ["M9", 153.080, 78.000], ["M9", 153.080, 80.000], ["M9", 153.080, 82.000], ["M9", 147.080, 68.000],
  ["M9", 147.080, 70.000], ["M9", 147.080, 72.000], ["M9", 147.080, 74.000], ["M9", 147.080, 76.000], ["M9", 147.080, 78.000],
  ["M9", 147.080, 80.000], ["M9", 147.080, 82.000], ["M9", 153.080, 118.000], ["M9", 153.080, 120.000], ["M9", 153.080, 122.000],
  ["M9", 153.080, 124.000], ["M9", 153.080, 126.000], ["M9", 153.080, 128.000], ["M9", 153.080, 130.000], ["M9", 153.080, 132.000],
  ["M9", 147.080, 118.000], ["M9", 147.080, 120.000], ["M9", 147.080, 122.000], ["M9", 147.080, 124.000], ["M9", 147.080, 126.000],
  ["M9", 147.080, 128.000], ["M9", 147.080, 130.000], ["M9", 147.080, 132.000], ["M9", 153.080, 168.000], ["M9", 153.080, 170.000],
  ["M9", 153.080, 172.000], ["M9", 153.080, 174.000], ["M9", 153.080, 176.000], ["M9", 153.080, 178.000], ["M9", 153.080, 180.000],
  ["M9", 153.080, 182.000], ["M9", 147.080, 168.000], ["M9", 147.080, 170.000], ["M9", 147.080, 172.000], ["M9", 147.080, 174.000],
  ["M9", 147.080, 176.000], ["M9", 147.080, 178.000], ["M9", 147.080, 180.000], ["M9", 147.080, 182.000], ["M9", 153.080, 218.000],
  ["M9", 153.080, 220.000], ["M9", 153.080, 222.000], ["M9", 153.080, 224.000], ["M9", 153.080, 226.000], ["M9", 153.080, 228.000],
  ["M9", 153.080, 230.000], ["M9", 153.080, 232.000], ["M9", 147.080, 218.000], ["M9", 147.080, 220.000], ["M9", 147.080, 222.000],
  ["M9", 147.080, 224.000], ["M9", 147.080, 226.000], ["M9", 147.080, 228.000], ["M9", 147.080, 230.000], ["M9", 147.080, 232.000],
  ["M9", 201.080, 18.000], ["M9", 201.080, 20.000], ["M9", 201.080, 22.000], ["M9", 201.080, 24.000], ["M9", 201.080, 26.000],
  ["M9", 201.080, 28.000], ["M9", 201.080, 30.000], ["M9", 201.080, 32.000], ["M9", 195.080, 18.000], ["M9", 195.080, 20.000],
  ["M9", 195.080, 22.000], ["M9", 195.080, 24.000], ["M9", 195.080, 26.000], ["M9", 195.080, 28.000], ["M9", 195.080, 30.000],
  ["M9", 195.080, 32.000], ["M9", 201.080, 68.000], ["M9", 201.080, 70.000], ["M9", 201.080, 72.000], ["M9", 201.080, 74.000],
  ["M9", 201.080, 76.000], ["M9", 201.080, 78.000], ["M9", 201.080, 80.000], ["M9", 201.080, 82.000], ["M9", 195.080, 68.000],
  ["M9", 195.080, 70.000], ["M9", 195.080, 72.000], ["M9", 195.080, 74.000], ["M9", 195.080, 76.000], ["M9", 195.080, 78.000],
  ["M9", 195.080, 80.000], ["M9", 195.080, 82.000], ["M9", 201.080, 118.000], ["M9", 201.080, 120.000], ["M9", 201.080, 122.000],
  ["M9", 201.080, 124.000], ["M9", 201.080, 126.000], ["M9", 201.080, 128.000], ["M9", 201.080, 130.000], ["M9", 201.080, 132.000],
  ["M9", 195.080, 118.000], ["M9", 195.080, 120.000], ["M9", 195.080, 122.000], ["M9", 195.080, 124.000], ["M9", 195.080, 126.000],
  ["M9", 195.080, 128.000], ["M9", 195.080, 130.000], ["M9", 195.080, 132.000], ["M9", 201.080, 168.000], ["M9", 201.080, 170.000],
  ["M9", 201.080, 172.000], ["M9", 201.080, 174.000], ["M9", 201.080, 176.000], ["M9", 201.080, 178.000], ["M9", 201.080, 180.000],
  ["M9", 201.080, 182.000], ["M9", 195.080, 168.000], ["M9", 195.080, 170.000], ["M9", 195.080, 172.000], ["M9", 195.080, 174.000],
  ["M9", 195.080, 176.000], ["M9", 195.080, 178.000], ["M9", 195.080, 180.000], ["M9", 195.080, 182.000], ["M9", 201.080, 218.000],
  ["M9", 201.080, 220.000], ["M9", 201.080, 222.000], ["M9", 201.080, 224.000], ["M9", 201.080, 226.000], ["M9", 201.080, 228.000],
  ["M9", 201.080, 230.000], ["M9", 201.080, 232.000], ["M9", 195.080, 218.000], ["M9", 195.080, 220.000], ["M9", 195.080, 222.000],
  ["M9", 195.080, 224.000], ["M9", 195.080, 226.000], ["M9", 195.080, 228.000], ["M9", 195.080, 230.000], ["M9", 195.080, 232.000],
  ["M9", 255.080, 18.000], ["M9", 255.080, 20.000], ["M9", 255.080, 22.000], ["M9", 255.080, 24.000], ["M9", 255.080, 26.000],
  ["M9", 255.080, 28.000], ["M9", 255.080, 30.000], ["M9", 255.080, 32.000], ["M9", 249.080, 18.000], ["M9", 249.080, 20.000],
  ["M9", 249.080, 22.000], ["M9", 249.080, 24.000], ["M9", 249.080, 26.000], ["M9", 249.080, 28.000], ["M9", 249.080, 30.000],
  ["M9", 249.080, 32.000], ["M9", 243.080, 18.000], ["M9", 243.080, 20.000], ["M9", 243.080, 22.000], ["M9", 243.080, 24.000],
  ["M9", 243.080, 26.000], ["M9", 243.080, 28.000], ["M9", 243.080, 30.000], ["M9", 243.080, 32.000], ["M9", 255.080, 68.000],
  ["M9", 255.080, 70.000], ["M9", 255.080, 72.000], ["M9", 255.080, 74.000], ["M9", 255.080, 76.000], ["M9", 255.080, 78.000],
  ["M9", 255.080, 80.000], ["M9", 255.080, 82.000], ["M9", 249.080, 68.000], ["M9", 249.080, 70.000], ["M9", 249.080, 72.000],
  ["M9", 249.080, 74.000], ["M9", 249.080, 76.000], ["M9", 249.080, 78.000], ["M9", 249.080, 80.000], ["M9", 249.080, 82.000],
  ["M9", 243.080, 68.000], ["M9", 243.080, 70.000], ["M9", 243.080, 72.000], ["M9", 243.080, 74.000], ["M9", 243.080, 76.000],
  ["M9", 243.080, 78.000], ["M9", 243.080, 80.000], ["M9", 243.080, 82.000], ["M9", 255.080, 118.000], ["M9", 255.080, 120.000],
  ["M9", 255.080, 122.000], ["M9", 255.080, 124.000], ["M9", 255.080, 126.000], ["M9", 255.080, 128.000], ["M9", 255.080, 130.000],
  ["M9", 255.080, 132.000], ["M9", 249.080, 118.000], ["M9", 249.080, 120.000], ["M9", 249.080, 122.000], ["M9", 249.080, 124.000],
  ["M9", 249.080, 126.000], ["M9", 249.080, 128.000], ["M9", 249.080, 130.000], ["M9", 249.080, 132.000], ["M9", 243.080, 118.000],
  ["M9", 243.080, 120.000], ["M9", 243.080, 122.000], ["M9", 243.080, 124.000], ["M9", 243.080, 126.000], ["M9", 243.080, 128.000],
  ["M9", 243.080, 130.000], ["M9", 243.080, 132.000], ["M9", 255.080, 168.000], ["M9", 255.080, 170.000], ["M9", 255.080, 172.000],
  ["M9", 255.080, 174.000], ["M9", 255.080, 176.000], ["M9", 255.080, 178.000], ["M9", 255.080, 180.000], ["M9", 255.080, 182.000],
  ["M9", 249.080, 168.000], ["M9", 249.080, 170.000], ["M9", 249.080, 172.000], ["M9", 249.080, 174.000], ["M9", 249.080, 176.000],
  ["M9", 249.080, 178.000], ["M9", 249.080, 180.000], ["M9", 249.080, 182.000], ["M9", 243.080, 168.000], ["M9", 243.080, 170.000],
  ["M9", 243.080, 172.000], ["M9", 243.080, 174.000], ["M9", 243.080, 176.000], ["M9", 243.080, 178.000], ["M9", 243.080, 180.000],
  ["M9", 243.080, 182.000], ["M9", 255.080, 218.000], ["M9", 255.080, 220.000], ["M9", 255.080, 222.000], ["M9", 255.080, 224.000],
  ["M9", 255.080, 226.000], ["M9", 255.080, 228.000], ["M9", 255.080, 230.000], ["M9", 255.080, 232.000], ["M9", 249.080, 218.000],
  ["M9", 249.080, 220.000], ["M9", 249.080, 222.000], ["M9", 249.080, 224.000], ["M9", 249.080, 226.000], ["M9", 249.080, 228.000],
  ["M9", 249.080, 230.000], ["M9", 249.080, 232.000], ["M9", 243.080, 218.000], ["M9", 243.080, 220.000], ["M9", 243.080, 222.000],
  ["M9", 243.080, 224.000], ["M9", 243.080, 226.000], ["M9", 243.080, 228.000], ["M9", 243.080, 230.000], ["M9", 243.080, 232.000],
  ["M9", 303.080, 18.000], ["M9", 303.080, 20.000], ["M9", 303.080, 22.000], ["M9", 303.080, 24.000], ["M9", 303.080, 26.000],
  ["M9", 303.080, 28.000], ["M9", 303.080, 30.000], ["M9", 303.080, 32.000], ["M9", 297.080, 18.000], ["M9", 297.080, 20.000],
  ["M9", 297.080, 22.000], ["M9", 297.080, 24.000], ["M9", 297.080, 26.000], ["M9", 297.080, 28.000], ["M9", 297.080, 30.000],
  ["M9", 297.080, 32.000], ["M9", 303.080, 68.000], ["M9", 303.080, 70.000], ["M9", 303.080, 72.000], ["M9", 303.080, 74.000],
  ["M9", 303.080, 76.000], ["M9", 303.080, 78.000], ["M9", 303.080, 80.000], ["M9", 303.080, 82.000], ["M9", 297.080, 68.000],
  ["M9", 297.080, 70.000], ["M9", 297.080, 72.000], ["M9", 297.080, 74.000], ["M9", 297.080, 76.000], ["M9", 297.080, 78.000],
  ["M9", 297.080, 80.000], ["M9", 297.080, 82.000], ["M9", 303.080, 118.000], ["M9", 303.080, 120.000], ["M9", 303.080, 122.000],
  ["M9", 303.080, 124.000], ["M9", 303.080, 126.000], ["M9", 303.080, 128.000], ["M9", 303.080, 130.000], ["M9", 303.080, 132.000],
  ["M9", 297.080, 118.000], ["M9", 297.080, 120.000], ["M9", 297.080, 122.000], ["M9", 297.080, 124.000], ["M9", 297.080, 126.000],
  ["M9", 297.080, 128.000], ["M9", 297.080, 130.000], ["M9", 297.080, 132.000], ["M9", 303.080, 168.000], ["M9", 303.080, 170.000],
  ["M9", 303.080, 172.000], ["M9", 303.080, 174.000], ["M9", 303.080, 176.000], ["M9", 303.080, 178.000], ["M9", 303.080, 180.000],
  ["M9", 303.080, 182.000], ["M9", 297.080, 168.000], ["M9", 297.080, 170.000], ["M9", 297.080, 172.000], ["M9", 297.080, 174.000],
  ["M9", 297.080, 176.000], ["M9", 297.080, 178.000], ["M9", 297.080, 180.000], ["M9", 297.080, 182.000], ["M9", 303.080, 218.000],
  ["M9", 303.080, 220.000], ["M9", 303.080, 222.000], ["M9", 303.080, 224.000], ["M9", 303.080, 226.000], ["M9", 303.080, 228.000],
  ["M9", 303.080, 230.000], ["M9", 303.080, 232.000], ["M9", 297.080, 218.000], ["M9", 297.080, 220.000], ["M9", 297.080, 222.000],
  ["M9", 297.080, 224.000], ["M9", 297.080, 226.000], ["M9", 297.080, 228.000], ["M9", 297.080, 230.000], ["M9", 297.080, 232.000],
]
