# ----------------------------------------------------------------------------
# duffel_mcs.feeds.toml
# Supply feed points under the chip's M8
# ----------------------------------------------------------------------------

# Written by scripts/m8_feeds.tcl (make feeds). M8 pitch 10.8 um, width
# 0.288 um, first VSS strap at y = 2.673 um and first VDD strap at
# y = 3.057 um, 14 pairs, each crossing the 20 M7 straps of its net.

[power]
sources.VDD = [
  ["M7", 4.832, 3.057],
  ["M7", 15.632, 3.057],
  ["M7", 26.432, 3.057],
  ["M7", 37.232, 3.057],
  ["M7", 48.032, 3.057],
  ["M7", 58.832, 3.057],
  ["M7", 69.632, 3.057],
  ["M7", 80.432, 3.057],
  ["M7", 91.232, 3.057],
  ["M7", 102.032, 3.057],
  ["M7", 112.832, 3.057],
  ["M7", 123.632, 3.057],
  ["M7", 134.432, 3.057],
  ["M7", 145.232, 3.057],
  ["M7", 156.032, 3.057],
  ["M7", 166.832, 3.057],
  ["M7", 177.632, 3.057],
  ["M7", 188.432, 3.057],
  ["M7", 199.232, 3.057],
  ["M7", 210.032, 3.057],
  ["M7", 4.832, 13.857],
  ["M7", 15.632, 13.857],
  ["M7", 26.432, 13.857],
  ["M7", 37.232, 13.857],
  ["M7", 48.032, 13.857],
  ["M7", 58.832, 13.857],
  ["M7", 69.632, 13.857],
  ["M7", 80.432, 13.857],
  ["M7", 91.232, 13.857],
  ["M7", 102.032, 13.857],
  ["M7", 112.832, 13.857],
  ["M7", 123.632, 13.857],
  ["M7", 134.432, 13.857],
  ["M7", 145.232, 13.857],
  ["M7", 156.032, 13.857],
  ["M7", 166.832, 13.857],
  ["M7", 177.632, 13.857],
  ["M7", 188.432, 13.857],
  ["M7", 199.232, 13.857],
  ["M7", 210.032, 13.857],
  ["M7", 4.832, 24.657],
  ["M7", 15.632, 24.657],
  ["M7", 26.432, 24.657],
  ["M7", 37.232, 24.657],
  ["M7", 48.032, 24.657],
  ["M7", 58.832, 24.657],
  ["M7", 69.632, 24.657],
  ["M7", 80.432, 24.657],
  ["M7", 91.232, 24.657],
  ["M7", 102.032, 24.657],
  ["M7", 112.832, 24.657],
  ["M7", 123.632, 24.657],
  ["M7", 134.432, 24.657],
  ["M7", 145.232, 24.657],
  ["M7", 156.032, 24.657],
  ["M7", 166.832, 24.657],
  ["M7", 177.632, 24.657],
  ["M7", 188.432, 24.657],
  ["M7", 199.232, 24.657],
  ["M7", 210.032, 24.657],
  ["M7", 4.832, 35.457],
  ["M7", 15.632, 35.457],
  ["M7", 26.432, 35.457],
  ["M7", 37.232, 35.457],
  ["M7", 48.032, 35.457],
  ["M7", 58.832, 35.457],
  ["M7", 69.632, 35.457],
  ["M7", 80.432, 35.457],
  ["M7", 91.232, 35.457],
  ["M7", 102.032, 35.457],
  ["M7", 112.832, 35.457],
  ["M7", 123.632, 35.457],
  ["M7", 134.432, 35.457],
  ["M7", 145.232, 35.457],
  ["M7", 156.032, 35.457],
  ["M7", 166.832, 35.457],
  ["M7", 177.632, 35.457],
  ["M7", 188.432, 35.457],
  ["M7", 199.232, 35.457],
  ["M7", 210.032, 35.457],
  ["M7", 4.832, 46.257],
  ["M7", 15.632, 46.257],
  ["M7", 26.432, 46.257],
  ["M7", 37.232, 46.257],
  ["M7", 48.032, 46.257],
  ["M7", 58.832, 46.257],
  ["M7", 69.632, 46.257],
  ["M7", 80.432, 46.257],
  ["M7", 91.232, 46.257],
  ["M7", 102.032, 46.257],
  ["M7", 112.832, 46.257],
  ["M7", 123.632, 46.257],
  ["M7", 134.432, 46.257],
  ["M7", 145.232, 46.257],
  ["M7", 156.032, 46.257],
  ["M7", 166.832, 46.257],
  ["M7", 177.632, 46.257],
  ["M7", 188.432, 46.257],
  ["M7", 199.232, 46.257],
  ["M7", 210.032, 46.257],
  ["M7", 4.832, 57.057],
  ["M7", 15.632, 57.057],
  ["M7", 26.432, 57.057],
  ["M7", 37.232, 57.057],
  ["M7", 48.032, 57.057],
  ["M7", 58.832, 57.057],
  ["M7", 69.632, 57.057],
  ["M7", 80.432, 57.057],
  ["M7", 91.232, 57.057],
  ["M7", 102.032, 57.057],
  ["M7", 112.832, 57.057],
  ["M7", 123.632, 57.057],
  ["M7", 134.432, 57.057],
  ["M7", 145.232, 57.057],
  ["M7", 156.032, 57.057],
  ["M7", 166.832, 57.057],
  ["M7", 177.632, 57.057],
  ["M7", 188.432, 57.057],
  ["M7", 199.232, 57.057],
  ["M7", 210.032, 57.057],
  ["M7", 4.832, 67.857],
  ["M7", 15.632, 67.857],
  ["M7", 26.432, 67.857],
  ["M7", 37.232, 67.857],
  ["M7", 48.032, 67.857],
  ["M7", 58.832, 67.857],
  ["M7", 69.632, 67.857],
  ["M7", 80.432, 67.857],
  ["M7", 91.232, 67.857],
  ["M7", 102.032, 67.857],
  ["M7", 112.832, 67.857],
  ["M7", 123.632, 67.857],
  ["M7", 134.432, 67.857],
  ["M7", 145.232, 67.857],
  ["M7", 156.032, 67.857],
  ["M7", 166.832, 67.857],
  ["M7", 177.632, 67.857],
  ["M7", 188.432, 67.857],
  ["M7", 199.232, 67.857],
  ["M7", 210.032, 67.857],
  ["M7", 4.832, 78.657],
  ["M7", 15.632, 78.657],
  ["M7", 26.432, 78.657],
  ["M7", 37.232, 78.657],
  ["M7", 48.032, 78.657],
  ["M7", 58.832, 78.657],
  ["M7", 69.632, 78.657],
  ["M7", 80.432, 78.657],
  ["M7", 91.232, 78.657],
  ["M7", 102.032, 78.657],
  ["M7", 112.832, 78.657],
  ["M7", 123.632, 78.657],
  ["M7", 134.432, 78.657],
  ["M7", 145.232, 78.657],
  ["M7", 156.032, 78.657],
  ["M7", 166.832, 78.657],
  ["M7", 177.632, 78.657],
  ["M7", 188.432, 78.657],
  ["M7", 199.232, 78.657],
  ["M7", 210.032, 78.657],
  ["M7", 4.832, 89.457],
  ["M7", 15.632, 89.457],
  ["M7", 26.432, 89.457],
  ["M7", 37.232, 89.457],
  ["M7", 48.032, 89.457],
  ["M7", 58.832, 89.457],
  ["M7", 69.632, 89.457],
  ["M7", 80.432, 89.457],
  ["M7", 91.232, 89.457],
  ["M7", 102.032, 89.457],
  ["M7", 112.832, 89.457],
  ["M7", 123.632, 89.457],
  ["M7", 134.432, 89.457],
  ["M7", 145.232, 89.457],
  ["M7", 156.032, 89.457],
  ["M7", 166.832, 89.457],
  ["M7", 177.632, 89.457],
  ["M7", 188.432, 89.457],
  ["M7", 199.232, 89.457],
  ["M7", 210.032, 89.457],
  ["M7", 4.832, 100.257],
  ["M7", 15.632, 100.257],
  ["M7", 26.432, 100.257],
  ["M7", 37.232, 100.257],
  ["M7", 48.032, 100.257],
  ["M7", 58.832, 100.257],
  ["M7", 69.632, 100.257],
  ["M7", 80.432, 100.257],
  ["M7", 91.232, 100.257],
  ["M7", 102.032, 100.257],
  ["M7", 112.832, 100.257],
  ["M7", 123.632, 100.257],
  ["M7", 134.432, 100.257],
  ["M7", 145.232, 100.257],
  ["M7", 156.032, 100.257],
  ["M7", 166.832, 100.257],
  ["M7", 177.632, 100.257],
  ["M7", 188.432, 100.257],
  ["M7", 199.232, 100.257],
  ["M7", 210.032, 100.257],
  ["M7", 4.832, 111.057],
  ["M7", 15.632, 111.057],
  ["M7", 26.432, 111.057],
  ["M7", 37.232, 111.057],
  ["M7", 48.032, 111.057],
  ["M7", 58.832, 111.057],
  ["M7", 69.632, 111.057],
  ["M7", 80.432, 111.057],
  ["M7", 91.232, 111.057],
  ["M7", 102.032, 111.057],
  ["M7", 112.832, 111.057],
  ["M7", 123.632, 111.057],
  ["M7", 134.432, 111.057],
  ["M7", 145.232, 111.057],
  ["M7", 156.032, 111.057],
  ["M7", 166.832, 111.057],
  ["M7", 177.632, 111.057],
  ["M7", 188.432, 111.057],
  ["M7", 199.232, 111.057],
  ["M7", 210.032, 111.057],
  ["M7", 4.832, 121.857],
  ["M7", 15.632, 121.857],
  ["M7", 26.432, 121.857],
  ["M7", 37.232, 121.857],
  ["M7", 48.032, 121.857],
  ["M7", 58.832, 121.857],
  ["M7", 69.632, 121.857],
  ["M7", 80.432, 121.857],
  ["M7", 91.232, 121.857],
  ["M7", 102.032, 121.857],
  ["M7", 112.832, 121.857],
  ["M7", 123.632, 121.857],
  ["M7", 134.432, 121.857],
  ["M7", 145.232, 121.857],
  ["M7", 156.032, 121.857],
  ["M7", 166.832, 121.857],
  ["M7", 177.632, 121.857],
  ["M7", 188.432, 121.857],
  ["M7", 199.232, 121.857],
  ["M7", 210.032, 121.857],
  ["M7", 4.832, 132.657],
  ["M7", 15.632, 132.657],
  ["M7", 26.432, 132.657],
  ["M7", 37.232, 132.657],
  ["M7", 48.032, 132.657],
  ["M7", 58.832, 132.657],
  ["M7", 69.632, 132.657],
  ["M7", 80.432, 132.657],
  ["M7", 91.232, 132.657],
  ["M7", 102.032, 132.657],
  ["M7", 112.832, 132.657],
  ["M7", 123.632, 132.657],
  ["M7", 134.432, 132.657],
  ["M7", 145.232, 132.657],
  ["M7", 156.032, 132.657],
  ["M7", 166.832, 132.657],
  ["M7", 177.632, 132.657],
  ["M7", 188.432, 132.657],
  ["M7", 199.232, 132.657],
  ["M7", 210.032, 132.657],
  ["M7", 4.832, 143.457],
  ["M7", 15.632, 143.457],
  ["M7", 26.432, 143.457],
  ["M7", 37.232, 143.457],
  ["M7", 48.032, 143.457],
  ["M7", 58.832, 143.457],
  ["M7", 69.632, 143.457],
  ["M7", 80.432, 143.457],
  ["M7", 91.232, 143.457],
  ["M7", 102.032, 143.457],
  ["M7", 112.832, 143.457],
  ["M7", 123.632, 143.457],
  ["M7", 134.432, 143.457],
  ["M7", 145.232, 143.457],
  ["M7", 156.032, 143.457],
  ["M7", 166.832, 143.457],
  ["M7", 177.632, 143.457],
  ["M7", 188.432, 143.457],
  ["M7", 199.232, 143.457],
  ["M7", 210.032, 143.457],
]
sources.VSS = [
  ["M7", 4.160, 2.673],
  ["M7", 14.960, 2.673],
  ["M7", 25.760, 2.673],
  ["M7", 36.560, 2.673],
  ["M7", 47.360, 2.673],
  ["M7", 58.160, 2.673],
  ["M7", 68.960, 2.673],
  ["M7", 79.760, 2.673],
  ["M7", 90.560, 2.673],
  ["M7", 101.360, 2.673],
  ["M7", 112.160, 2.673],
  ["M7", 122.960, 2.673],
  ["M7", 133.760, 2.673],
  ["M7", 144.560, 2.673],
  ["M7", 155.360, 2.673],
  ["M7", 166.160, 2.673],
  ["M7", 176.960, 2.673],
  ["M7", 187.760, 2.673],
  ["M7", 198.560, 2.673],
  ["M7", 209.360, 2.673],
  ["M7", 4.160, 13.473],
  ["M7", 14.960, 13.473],
  ["M7", 25.760, 13.473],
  ["M7", 36.560, 13.473],
  ["M7", 47.360, 13.473],
  ["M7", 58.160, 13.473],
  ["M7", 68.960, 13.473],
  ["M7", 79.760, 13.473],
  ["M7", 90.560, 13.473],
  ["M7", 101.360, 13.473],
  ["M7", 112.160, 13.473],
  ["M7", 122.960, 13.473],
  ["M7", 133.760, 13.473],
  ["M7", 144.560, 13.473],
  ["M7", 155.360, 13.473],
  ["M7", 166.160, 13.473],
  ["M7", 176.960, 13.473],
  ["M7", 187.760, 13.473],
  ["M7", 198.560, 13.473],
  ["M7", 209.360, 13.473],
  ["M7", 4.160, 24.273],
  ["M7", 14.960, 24.273],
  ["M7", 25.760, 24.273],
  ["M7", 36.560, 24.273],
  ["M7", 47.360, 24.273],
  ["M7", 58.160, 24.273],
  ["M7", 68.960, 24.273],
  ["M7", 79.760, 24.273],
  ["M7", 90.560, 24.273],
  ["M7", 101.360, 24.273],
  ["M7", 112.160, 24.273],
  ["M7", 122.960, 24.273],
  ["M7", 133.760, 24.273],
  ["M7", 144.560, 24.273],
  ["M7", 155.360, 24.273],
  ["M7", 166.160, 24.273],
  ["M7", 176.960, 24.273],
  ["M7", 187.760, 24.273],
  ["M7", 198.560, 24.273],
  ["M7", 209.360, 24.273],
  ["M7", 4.160, 35.073],
  ["M7", 14.960, 35.073],
  ["M7", 25.760, 35.073],
  ["M7", 36.560, 35.073],
  ["M7", 47.360, 35.073],
  ["M7", 58.160, 35.073],
  ["M7", 68.960, 35.073],
  ["M7", 79.760, 35.073],
  ["M7", 90.560, 35.073],
  ["M7", 101.360, 35.073],
  ["M7", 112.160, 35.073],
  ["M7", 122.960, 35.073],
  ["M7", 133.760, 35.073],
  ["M7", 144.560, 35.073],
  ["M7", 155.360, 35.073],
  ["M7", 166.160, 35.073],
  ["M7", 176.960, 35.073],
  ["M7", 187.760, 35.073],
  ["M7", 198.560, 35.073],
  ["M7", 209.360, 35.073],
  ["M7", 4.160, 45.873],
  ["M7", 14.960, 45.873],
  ["M7", 25.760, 45.873],
  ["M7", 36.560, 45.873],
  ["M7", 47.360, 45.873],
  ["M7", 58.160, 45.873],
  ["M7", 68.960, 45.873],
  ["M7", 79.760, 45.873],
  ["M7", 90.560, 45.873],
  ["M7", 101.360, 45.873],
  ["M7", 112.160, 45.873],
  ["M7", 122.960, 45.873],
  ["M7", 133.760, 45.873],
  ["M7", 144.560, 45.873],
  ["M7", 155.360, 45.873],
  ["M7", 166.160, 45.873],
  ["M7", 176.960, 45.873],
  ["M7", 187.760, 45.873],
  ["M7", 198.560, 45.873],
  ["M7", 209.360, 45.873],
  ["M7", 4.160, 56.673],
  ["M7", 14.960, 56.673],
  ["M7", 25.760, 56.673],
  ["M7", 36.560, 56.673],
  ["M7", 47.360, 56.673],
  ["M7", 58.160, 56.673],
  ["M7", 68.960, 56.673],
  ["M7", 79.760, 56.673],
  ["M7", 90.560, 56.673],
  ["M7", 101.360, 56.673],
  ["M7", 112.160, 56.673],
  ["M7", 122.960, 56.673],
  ["M7", 133.760, 56.673],
  ["M7", 144.560, 56.673],
  ["M7", 155.360, 56.673],
  ["M7", 166.160, 56.673],
  ["M7", 176.960, 56.673],
  ["M7", 187.760, 56.673],
  ["M7", 198.560, 56.673],
  ["M7", 209.360, 56.673],
  ["M7", 4.160, 67.473],
  ["M7", 14.960, 67.473],
  ["M7", 25.760, 67.473],
  ["M7", 36.560, 67.473],
  ["M7", 47.360, 67.473],
  ["M7", 58.160, 67.473],
  ["M7", 68.960, 67.473],
  ["M7", 79.760, 67.473],
  ["M7", 90.560, 67.473],
  ["M7", 101.360, 67.473],
  ["M7", 112.160, 67.473],
  ["M7", 122.960, 67.473],
  ["M7", 133.760, 67.473],
  ["M7", 144.560, 67.473],
  ["M7", 155.360, 67.473],
  ["M7", 166.160, 67.473],
  ["M7", 176.960, 67.473],
  ["M7", 187.760, 67.473],
  ["M7", 198.560, 67.473],
  ["M7", 209.360, 67.473],
  ["M7", 4.160, 78.273],
  ["M7", 14.960, 78.273],
  ["M7", 25.760, 78.273],
  ["M7", 36.560, 78.273],
  ["M7", 47.360, 78.273],
  ["M7", 58.160, 78.273],
  ["M7", 68.960, 78.273],
  ["M7", 79.760, 78.273],
  ["M7", 90.560, 78.273],
  ["M7", 101.360, 78.273],
  ["M7", 112.160, 78.273],
  ["M7", 122.960, 78.273],
  ["M7", 133.760, 78.273],
  ["M7", 144.560, 78.273],
  ["M7", 155.360, 78.273],
  ["M7", 166.160, 78.273],
  ["M7", 176.960, 78.273],
  ["M7", 187.760, 78.273],
  ["M7", 198.560, 78.273],
  ["M7", 209.360, 78.273],
  ["M7", 4.160, 89.073],
  ["M7", 14.960, 89.073],
  ["M7", 25.760, 89.073],
  ["M7", 36.560, 89.073],
  ["M7", 47.360, 89.073],
  ["M7", 58.160, 89.073],
  ["M7", 68.960, 89.073],
  ["M7", 79.760, 89.073],
  ["M7", 90.560, 89.073],
  ["M7", 101.360, 89.073],
  ["M7", 112.160, 89.073],
  ["M7", 122.960, 89.073],
  ["M7", 133.760, 89.073],
  ["M7", 144.560, 89.073],
  ["M7", 155.360, 89.073],
  ["M7", 166.160, 89.073],
  ["M7", 176.960, 89.073],
  ["M7", 187.760, 89.073],
  ["M7", 198.560, 89.073],
  ["M7", 209.360, 89.073],
  ["M7", 4.160, 99.873],
  ["M7", 14.960, 99.873],
  ["M7", 25.760, 99.873],
  ["M7", 36.560, 99.873],
  ["M7", 47.360, 99.873],
  ["M7", 58.160, 99.873],
  ["M7", 68.960, 99.873],
  ["M7", 79.760, 99.873],
  ["M7", 90.560, 99.873],
  ["M7", 101.360, 99.873],
  ["M7", 112.160, 99.873],
  ["M7", 122.960, 99.873],
  ["M7", 133.760, 99.873],
  ["M7", 144.560, 99.873],
  ["M7", 155.360, 99.873],
  ["M7", 166.160, 99.873],
  ["M7", 176.960, 99.873],
  ["M7", 187.760, 99.873],
  ["M7", 198.560, 99.873],
  ["M7", 209.360, 99.873],
  ["M7", 4.160, 110.673],
  ["M7", 14.960, 110.673],
  ["M7", 25.760, 110.673],
  ["M7", 36.560, 110.673],
  ["M7", 47.360, 110.673],
  ["M7", 58.160, 110.673],
  ["M7", 68.960, 110.673],
  ["M7", 79.760, 110.673],
  ["M7", 90.560, 110.673],
  ["M7", 101.360, 110.673],
  ["M7", 112.160, 110.673],
  ["M7", 122.960, 110.673],
  ["M7", 133.760, 110.673],
  ["M7", 144.560, 110.673],
  ["M7", 155.360, 110.673],
  ["M7", 166.160, 110.673],
  ["M7", 176.960, 110.673],
  ["M7", 187.760, 110.673],
  ["M7", 198.560, 110.673],
  ["M7", 209.360, 110.673],
  ["M7", 4.160, 121.473],
  ["M7", 14.960, 121.473],
  ["M7", 25.760, 121.473],
  ["M7", 36.560, 121.473],
  ["M7", 47.360, 121.473],
  ["M7", 58.160, 121.473],
  ["M7", 68.960, 121.473],
  ["M7", 79.760, 121.473],
  ["M7", 90.560, 121.473],
  ["M7", 101.360, 121.473],
  ["M7", 112.160, 121.473],
  ["M7", 122.960, 121.473],
  ["M7", 133.760, 121.473],
  ["M7", 144.560, 121.473],
  ["M7", 155.360, 121.473],
  ["M7", 166.160, 121.473],
  ["M7", 176.960, 121.473],
  ["M7", 187.760, 121.473],
  ["M7", 198.560, 121.473],
  ["M7", 209.360, 121.473],
  ["M7", 4.160, 132.273],
  ["M7", 14.960, 132.273],
  ["M7", 25.760, 132.273],
  ["M7", 36.560, 132.273],
  ["M7", 47.360, 132.273],
  ["M7", 58.160, 132.273],
  ["M7", 68.960, 132.273],
  ["M7", 79.760, 132.273],
  ["M7", 90.560, 132.273],
  ["M7", 101.360, 132.273],
  ["M7", 112.160, 132.273],
  ["M7", 122.960, 132.273],
  ["M7", 133.760, 132.273],
  ["M7", 144.560, 132.273],
  ["M7", 155.360, 132.273],
  ["M7", 166.160, 132.273],
  ["M7", 176.960, 132.273],
  ["M7", 187.760, 132.273],
  ["M7", 198.560, 132.273],
  ["M7", 209.360, 132.273],
  ["M7", 4.160, 143.073],
  ["M7", 14.960, 143.073],
  ["M7", 25.760, 143.073],
  ["M7", 36.560, 143.073],
  ["M7", 47.360, 143.073],
  ["M7", 58.160, 143.073],
  ["M7", 68.960, 143.073],
  ["M7", 79.760, 143.073],
  ["M7", 90.560, 143.073],
  ["M7", 101.360, 143.073],
  ["M7", 112.160, 143.073],
  ["M7", 122.960, 143.073],
  ["M7", 133.760, 143.073],
  ["M7", 144.560, 143.073],
  ["M7", 155.360, 143.073],
  ["M7", 166.160, 143.073],
  ["M7", 176.960, 143.073],
  ["M7", 187.760, 143.073],
  ["M7", 198.560, 143.073],
  ["M7", 209.360, 143.073],
]
