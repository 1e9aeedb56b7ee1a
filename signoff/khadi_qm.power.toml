# ============================================================================
# khadi_qm.power.toml : bump feed points, written by flow/power_sources.tcl
# ============================================================================
[power]
sources.VDD = [
  ["M9", 7.360, 6.960], ["M9", 7.360, 12.960], ["M9", 7.360, 18.960],
  ["M9", 7.360, 50.160], ["M9", 7.360, 56.160], ["M9", 7.360, 62.160],
  ["M9", 7.360, 93.360], ["M9", 7.360, 99.360], ["M9", 7.360, 105.360],
  ["M9", 7.360, 136.560], ["M9", 7.360, 142.560], ["M9", 7.360, 148.560],
  ["M9", 7.360, 179.760], ["M9", 7.360, 185.760], ["M9", 7.360, 191.760],
  ["M9", 50.560, 6.960], ["M9", 50.560, 12.960], ["M9", 50.560, 18.960],
  ["M9", 50.560, 50.160], ["M9", 50.560, 56.160], ["M9", 50.560, 62.160],
  ["M9", 50.560, 93.360], ["M9", 50.560, 99.360], ["M9", 50.560, 105.360],
  ["M9", 50.560, 136.560], ["M9", 50.560, 142.560], ["M9", 50.560, 148.560],
  ["M9", 50.560, 179.760], ["M9", 50.560, 185.760], ["M9", 50.560, 191.760],
  ["M9", 93.760, 6.960], ["M9", 93.760, 12.960], ["M9", 93.760, 18.960],
  ["M9", 93.760, 50.160], ["M9", 93.760, 56.160], ["M9", 93.760, 62.160],
  ["M9", 93.760, 93.360], ["M9", 93.760, 99.360], ["M9", 93.760, 105.360],
  ["M9", 93.760, 136.560], ["M9", 93.760, 142.560], ["M9", 93.760, 148.560],
  ["M9", 93.760, 179.760], ["M9", 93.760, 185.760], ["M9", 93.760, 191.760],
  ["M9", 136.960, 6.960], ["M9", 136.960, 12.960], ["M9", 136.960, 18.960],
  ["M9", 136.960, 50.160], ["M9", 136.960, 56.160], ["M9", 136.960, 62.160],
  ["M9", 136.960, 93.360], ["M9", 136.960, 99.360], ["M9", 136.960, 105.360],
  ["M9", 136.960, 136.560], ["M9", 136.960, 142.560], ["M9", 136.960, 148.560],
  ["M9", 136.960, 179.760], ["M9", 136.960, 185.760], ["M9", 136.960, 191.760],
  ["M9", 180.160, 6.960], ["M9", 180.160, 12.960], ["M9", 180.160, 18.960],
  ["M9", 180.160, 50.160], ["M9", 180.160, 56.160], ["M9", 180.160, 62.160],
  ["M9", 180.160, 93.360], ["M9", 180.160, 99.360], ["M9", 180.160, 105.360],
  ["M9", 180.160, 136.560], ["M9", 180.160, 142.560], ["M9", 180.160, 148.560],
  ["M9", 180.160, 179.760], ["M9", 180.160, 185.760], ["M9", 180.160, 191.760],
  ["M9", 223.360, 6.960], ["M9", 223.360, 12.960], ["M9", 223.360, 18.960],
  ["M9", 223.360, 50.160], ["M9", 223.360, 56.160], ["M9", 223.360, 62.160],
  ["M9", 223.360, 93.360], ["M9", 223.360, 99.360], ["M9", 223.360, 105.360],
  ["M9", 223.360, 136.560], ["M9", 223.360, 142.560], ["M9", 223.360, 148.560],
  ["M9", 223.360, 179.760], ["M9", 223.360, 185.760], ["M9", 223.360, 191.760],
  ["M9", 266.560, 6.960], ["M9", 266.560, 12.960], ["M9", 266.560, 18.960],
  ["M9", 266.560, 50.160], ["M9", 266.560, 56.160], ["M9", 266.560, 62.160],
  ["M9", 266.560, 93.360], ["M9", 266.560, 99.360], ["M9", 266.560, 105.360],
  ["M9", 266.560, 136.560], ["M9", 266.560, 142.560], ["M9", 266.560, 148.560],
  ["M9", 266.560, 179.760], ["M9", 266.560, 185.760], ["M9", 266.560, 191.760],
]
sources.VSS = [
  ["M9", 4.160, 28.560], ["M9", 4.160, 34.560], ["M9", 4.160, 40.560],
  ["M9", 4.160, 71.760], ["M9", 4.160, 77.760], ["M9", 4.160, 83.760],
  ["M9", 4.160, 114.960], ["M9", 4.160, 120.960], ["M9", 4.160, 126.960],
  ["M9", 4.160, 158.160], ["M9", 4.160, 164.160], ["M9", 4.160, 170.160],
  ["M9", 4.160, 201.360], ["M9", 4.160, 207.360], ["M9", 4.160, 213.360],
  ["M9", 47.360, 28.560], ["M9", 47.360, 34.560], ["M9", 47.360, 40.560],
  ["M9", 47.360, 71.760], ["M9", 47.360, 77.760], ["M9", 47.360, 83.760],
  ["M9", 47.360, 114.960], ["M9", 47.360, 120.960], ["M9", 47.360, 126.960],
  ["M9", 47.360, 158.160], ["M9", 47.360, 164.160], ["M9", 47.360, 170.160],
  ["M9", 47.360, 201.360], ["M9", 47.360, 207.360], ["M9", 47.360, 213.360],
  ["M9", 90.560, 28.560], ["M9", 90.560, 34.560], ["M9", 90.560, 40.560],
  ["M9", 90.560, 71.760], ["M9", 90.560, 77.760], ["M9", 90.560, 83.760],
  ["M9", 90.560, 114.960], ["M9", 90.560, 120.960], ["M9", 90.560, 126.960],
  ["M9", 90.560, 158.160], ["M9", 90.560, 164.160], ["M9", 90.560, 170.160],
  ["M9", 90.560, 201.360], ["M9", 90.560, 207.360], ["M9", 90.560, 213.360],
  ["M9", 133.760, 28.560], ["M9", 133.760, 34.560], ["M9", 133.760, 40.560],
  ["M9", 133.760, 71.760], ["M9", 133.760, 77.760], ["M9", 133.760, 83.760],
  ["M9", 133.760, 114.960], ["M9", 133.760, 120.960], ["M9", 133.760, 126.960],
  ["M9", 133.760, 158.160], ["M9", 133.760, 164.160], ["M9", 133.760, 170.160],
  ["M9", 133.760, 201.360], ["M9", 133.760, 207.360], ["M9", 133.760, 213.360],
  ["M9", 176.960, 28.560], ["M9", 176.960, 34.560], ["M9", 176.960, 40.560],
  ["M9", 176.960, 71.760], ["M9", 176.960, 77.760], ["M9", 176.960, 83.760],
  ["M9", 176.960, 114.960], ["M9", 176.960, 120.960], ["M9", 176.960, 126.960],
  ["M9", 176.960, 158.160], ["M9", 176.960, 164.160], ["M9", 176.960, 170.160],
  ["M9", 176.960, 201.360], ["M9", 176.960, 207.360], ["M9", 176.960, 213.360],
  ["M9", 220.160, 28.560], ["M9", 220.160, 34.560], ["M9", 220.160, 40.560],
  ["M9", 220.160, 71.760], ["M9", 220.160, 77.760], ["M9", 220.160, 83.760],
  ["M9", 220.160, 114.960], ["M9", 220.160, 120.960], ["M9", 220.160, 126.960],
  ["M9", 220.160, 158.160], ["M9", 220.160, 164.160], ["M9", 220.160, 170.160],
  ["M9", 220.160, 201.360], ["M9", 220.160, 207.360], ["M9", 220.160, 213.360],
  ["M9", 263.360, 28.560], ["M9", 263.360, 34.560], ["M9", 263.360, 40.560],
  ["M9", 263.360, 71.760], ["M9", 263.360, 77.760], ["M9", 263.360, 83.760],
  ["M9", 263.360, 114.960], ["M9", 263.360, 120.960], ["M9", 263.360, 126.960],
  ["M9", 263.360, 158.160], ["M9", 263.360, 164.160], ["M9", 263.360, 170.160],
  ["M9", 263.360, 201.360], ["M9", 263.360, 207.360], ["M9", 263.360, 213.360],
]
