# Top sign-off

include = "signoff/ludhiana_rxa.limits.toml"
design = "designs/ludhiana_rxa.json"

[files]
synth = "build/ludhiana_rxa/1_synth.v"
def = "build/ludhiana_rxa/6_final.def"
gds = "build/ludhiana_rxa/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/ludhiana_rxa.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ludhiana_rxa.shift.sdc"]

# Power
# The supply enters at flip-chip bumps 50 um apart for each rail, in rows at
# y = 25 and 75 um, VDD centred on the M9 straps at x = 8.08 + 50i um and
# VSS at x = 30.08 + 50i um. A bump's 16 um pad lands on three straps of its
# rail, 6.25 um apart, over 12 um of each, which nine feed points stand for.
[power]
sources.VDD = [
  ["M9", 8.08, 19.0], ["M9", 8.08, 25.0], ["M9", 8.08, 31.0], ["M9", 8.08, 69.0], ["M9", 8.08, 75.0], ["M9", 8.08, 81.0],
  ["M9", 14.33, 19.0], ["M9", 14.33, 25.0], ["M9", 14.33, 31.0], ["M9", 14.33, 69.0], ["M9", 14.33, 75.0], ["M9", 14.33, 81.0],
  ["M9", 51.83, 19.0], ["M9", 51.83, 25.0], ["M9", 51.83, 31.0], ["M9", 51.83, 69.0], ["M9", 51.83, 75.0], ["M9", 51.83, 81.0],
  ["M9", 58.08, 19.0], ["M9", 58.08, 25.0], ["M9", 58.08, 31.0], ["M9", 58.08, 69.0], ["M9", 58.08, 75.0], ["M9", 58.08, 81.0],
  ["M9", 64.33, 19.0], ["M9", 64.33, 25.0], ["M9", 64.33, 31.0], ["M9", 64.33, 69.0], ["M9", 64.33, 75.0], ["M9", 64.33, 81.0],
  ["M9", 101.83, 19.0], ["M9", 101.83, 25.0], ["M9", 101.83, 31.0], ["M9", 101.83, 69.0], ["M9", 101.83, 75.0], ["M9", 101.83, 81.0],
  ["M9", 108.08, 19.0], ["M9", 108.08, 25.0], ["M9", 108.08, 31.0], ["M9", 108.08, 69.0], ["M9", 108.08, 75.0], ["M9", 108.08, 81.0],
  ["M9", 114.33, 19.0], ["M9", 114.33, 25.0], ["M9", 114.33, 31.0], ["M9", 114.33, 69.0], ["M9", 114.33, 75.0], ["M9", 114.33, 81.0],
  ["M9", 151.83, 19.0], ["M9", 151.83, 25.0], ["M9", 151.83, 31.0], ["M9", 151.83, 69.0], ["M9", 151.83, 75.0], ["M9", 151.83, 81.0],
  ["M9", 158.08, 19.0], ["M9", 158.08, 25.0], ["M9", 158.08, 31.0], ["M9", 158.08, 69.0], ["M9", 158.08, 75.0], ["M9", 158.08, 81.0],
  ["M9", 164.33, 19.0], ["M9", 164.33, 25.0], ["M9", 164.33, 31.0], ["M9", 164.33, 69.0], ["M9", 164.33, 75.0], ["M9", 164.33, 81.0],
  ["M9", 201.83, 19.0], ["M9", 201.83, 25.0], ["M9", 201.83, 31.0], ["M9", 201.83, 69.0], ["M9", 201.83, 75.0], ["M9", 201.83, 81.0],
  ["M9", 208.08, 19.0], ["M9", 208.08, 25.0], ["M9", 208.08, 31.0], ["M9", 208.08, 69.0], ["M9", 208.08, 75.0], ["M9", 208.08, 81.0],
  ["M9", 214.33, 19.0], ["M9", 214.33, 25.0], ["M9", 214.33, 31.0], ["M9", 214.33, 69.0], ["M9", 214.33, 75.0], ["M9", 214.33, 81.0],
  ["M9", 251.83, 19.0], ["M9", 251.83, 25.0], ["M9", 251.83, 31.0], ["M9", 251.83, 69.0], ["M9", 251.83, 75.0], ["M9", 251.83, 81.0],
  ["M9", 258.08, 19.0], ["M9", 258.08, 25.0], ["M9", 258.08, 31.0], ["M9", 258.08, 69.0], ["M9", 258.08, 75.0], ["M9", 258.08, 81.0],
  ["M9", 264.33, 19.0], ["M9", 264.33, 25.0], ["M9", 264.33, 31.0], ["M9", 264.33, 69.0], ["M9", 264.33, 75.0], ["M9", 264.33, 81.0],
  ["M9", 301.83, 19.0], ["M9", 301.83, 25.0], ["M9", 301.83, 31.0], ["M9", 301.83, 69.0], ["M9", 301.83, 75.0], ["M9", 301.83, 81.0],
  ["M9", 308.08, 19.0], ["M9", 308.08, 25.0], ["M9", 308.08, 31.0], ["M9", 308.08, 69.0], ["M9", 308.08, 75.0], ["M9", 308.08, 81.0],
  ["M9", 314.33, 19.0], ["M9", 314.33, 25.0], ["M9", 314.33, 31.0], ["M9", 314.33, 69.0], ["M9", 314.33, 75.0], ["M9", 314.33, 81.0],
  ["M9", 351.83, 19.0], ["M9", 351.83, 25.0], ["M9", 351.83, 31.0], ["M9", 351.83, 69.0], ["M9", 351.83, 75.0], ["M9", 351.83, 81.0],
  ["M9", 358.08, 19.0], ["M9", 358.08, 25.0], ["M9", 358.08, 31.0], ["M9", 358.08, 69.0], ["M9", 358.08, 75.0], ["M9", 358.08, 81.0],
  ["M9", 364.33, 19.0], ["M9", 364.33, 25.0], ["M9", 364.33, 31.0], ["M9", 364.33, 69.0], ["M9", 364.33, 75.0], ["M9", 364.33, 81.0],
  ["M9", 401.83, 19.0], ["M9", 401.83, 25.0], ["M9", 401.83, 31.0], ["M9", 401.83, 69.0], ["M9", 401.83, 75.0], ["M9", 401.83, 81.0],
  ["M9", 408.08, 19.0], ["M9", 408.08, 25.0], ["M9", 408.08, 31.0], ["M9", 408.08, 69.0], ["M9", 408.08, 75.0], ["M9", 408.08, 81.0],
  ["M9", 414.33, 19.0], ["M9", 414.33, 25.0], ["M9", 414.33, 31.0], ["M9", 414.33, 69.0], ["M9", 414.33, 75.0], ["M9", 414.33, 81.0],
  ["M9", 451.83, 19.0], ["M9", 451.83, 25.0], ["M9", 451.83, 31.0], ["M9", 451.83, 69.0], ["M9", 451.83, 75.0], ["M9", 451.83, 81.0],
  ["M9", 458.08, 19.0], ["M9", 458.08, 25.0], ["M9", 458.08, 31.0], ["M9", 458.08, 69.0], ["M9", 458.08, 75.0], ["M9", 458.08, 81.0],
  ["M9", 464.33, 19.0], ["M9", 464.33, 25.0], ["M9", 464.33, 31.0], ["M9", 464.33, 69.0], ["M9", 464.33, 75.0], ["M9", 464.33, 81.0],
  ["M9", 501.83, 19.0], ["M9", 501.83, 25.0], ["M9", 501.83, 31.0], ["M9", 501.83, 69.0], ["M9", 501.83, 75.0], ["M9", 501.83, 81.0],
  ["M9", 508.08, 19.0], ["M9", 508.08, 25.0], ["M9", 508.08, 31.0], ["M9", 508.08, 69.0], ["M9", 508.08, 75.0], ["M9", 508.08, 81.0],
  ["M9", 514.33, 19.0], ["M9", 514.33, 25.0], ["M9", 514.33, 31.0], ["M9", 514.33, 69.0], ["M9", 514.33, 75.0], ["M9", 514.33, 81.0],
  ["M9", 551.83, 19.0], ["M9", 551.83, 25.0], ["M9", 551.83, 31.0], ["M9", 551.83, 69.0], ["M9", 551.83, 75.0], ["M9", 551.83, 81.0],
  ["M9", 558.08, 19.0], ["M9", 558.08, 25.0], ["M9", 558.08, 31.0], ["M9", 558.08, 69.0], ["M9", 558.08, 75.0], ["M9", 558.08, 81.0],
  ["M9", 564.33, 19.0], ["M9", 564.33, 25.0], ["M9", 564.33, 31.0], ["M9", 564.33, 69.0], ["M9", 564.33, 75.0], ["M9", 564.33, 81.0],
  ["M9", 601.83, 19.0], ["M9", 601.83, 25.0], ["M9", 601.83, 31.0], ["M9", 601.83, 69.0], ["M9", 601.83, 75.0], ["M9", 601.83, 81.0],
  ["M9", 608.08, 19.0], ["M9", 608.08, 25.0], ["M9", 608.08, 31.0], ["M9", 608.08, 69.0], ["M9", 608.08, 75.0], ["M9", 608.08, 81.0],
  ["M9", 614.33, 19.0], ["M9", 614.33, 25.0], ["M9", 614.33, 31.0], ["M9", 614.33, 69.0], ["M9", 614.33, 75.0], ["M9", 614.33, 81.0],
  ["M9", 651.83, 19.0], ["M9", 651.83, 25.0], ["M9", 651.83, 31.0], ["M9", 651.83, 69.0], ["M9", 651.83, 75.0], ["M9", 651.83, 81.0],
  ["M9", 658.08, 19.0], ["M9", 658.08, 25.0], ["M9", 658.08, 31.0], ["M9", 658.08, 69.0], ["M9", 658.08, 75.0], ["M9", 658.08, 81.0],
  ["M9", 664.33, 19.0], ["M9", 664.33, 25.0], ["M9", 664.33, 31.0], ["M9", 664.33, 69.0], ["M9", 664.33, 75.0], ["M9", 664.33, 81.0],
  ["M9", 701.83, 19.0], ["M9", 701.83, 25.0], ["M9", 701.83, 31.0], ["M9", 701.83, 69.0], ["M9", 701.83, 75.0], ["M9", 701.83, 81.0],
  ["M9", 708.08, 19.0], ["M9", 708.08, 25.0], ["M9", 708.08, 31.0], ["M9", 708.08, 69.0], ["M9", 708.08, 75.0], ["M9", 708.08, 81.0],
  ["M9", 714.33, 19.0], ["M9", 714.33, 25.0], ["M9", 714.33, 31.0], ["M9", 714.33, 69.0], ["M9", 714.33, 75.0], ["M9", 714.33, 81.0],
  ["M9", 751.83, 19.0], ["M9", 751.83, 25.0], ["M9", 751.83, 31.0], ["M9", 751.83, 69.0], ["M9", 751.83, 75.0], ["M9", 751.83, 81.0],
  ["M9", 758.08, 19.0], ["M9", 758.08, 25.0], ["M9", 758.08, 31.0], ["M9", 758.08, 69.0], ["M9", 758.08, 75.0], ["M9", 758.08, 81.0],
]
sources.VSS = [
  ["M9", 23.83, 19.0], ["M9", 23.83, 25.0], ["M9", 23.83, 31.0], ["M9", 23.83, 69.0], ["M9", 23.83, 75.0], ["M9", 23.83, 81.0],
  ["M9", 30.08, 19.0], ["M9", 30.08, 25.0], ["M9", 30.08, 31.0], ["M9", 30.08, 69.0], ["M9", 30.08, 75.0], ["M9", 30.08, 81.0],
  ["M9", 36.33, 19.0], ["M9", 36.33, 25.0], ["M9", 36.33, 31.0], ["M9", 36.33, 69.0], ["M9", 36.33, 75.0], ["M9", 36.33, 81.0],
  ["M9", 73.83, 19.0], ["M9", 73.83, 25.0], ["M9", 73.83, 31.0], ["M9", 73.83, 69.0], ["M9", 73.83, 75.0], ["M9", 73.83, 81.0],
  ["M9", 80.08, 19.0], ["M9", 80.08, 25.0], ["M9", 80.08, 31.0], ["M9", 80.08, 69.0], ["M9", 80.08, 75.0], ["M9", 80.08, 81.0],
  ["M9", 86.33, 19.0], ["M9", 86.33, 25.0], ["M9", 86.33, 31.0], ["M9", 86.33, 69.0], ["M9", 86.33, 75.0], ["M9", 86.33, 81.0],
  ["M9", 123.83, 19.0], ["M9", 123.83, 25.0], ["M9", 123.83, 31.0], ["M9", 123.83, 69.0], ["M9", 123.83, 75.0], ["M9", 123.83, 81.0],
  ["M9", 130.08, 19.0], ["M9", 130.08, 25.0], ["M9", 130.08, 31.0], ["M9", 130.08, 69.0], ["M9", 130.08, 75.0], ["M9", 130.08, 81.0],
  ["M9", 136.33, 19.0], ["M9", 136.33, 25.0], ["M9", 136.33, 31.0], ["M9", 136.33, 69.0], ["M9", 136.33, 75.0], ["M9", 136.33, 81.0],
  ["M9", 173.83, 19.0], ["M9", 173.83, 25.0], ["M9", 173.83, 31.0], ["M9", 173.83, 69.0], ["M9", 173.83, 75.0], ["M9", 173.83, 81.0],
  ["M9", 180.08, 19.0], ["M9", 180.08, 25.0], ["M9", 180.08, 31.0], ["M9", 180.08, 69.0], ["M9", 180.08, 75.0], ["M9", 180.08, 81.0],
  ["M9", 186.33, 19.0], ["M9", 186.33, 25.0], ["M9", 186.33, 31.0], ["M9", 186.33, 69.0], ["M9", 186.33, 75.0], ["M9", 186.33, 81.0],
  ["M9", 223.83, 19.0], ["M9", 223.83, 25.0], ["M9", 223.83, 31.0], ["M9", 223.83, 69.0], ["M9", 223.83, 75.0], ["M9", 223.83, 81.0],
  ["M9", 230.08, 19.0], ["M9", 230.08, 25.0], ["M9", 230.08, 31.0], ["M9", 230.08, 69.0], ["M9", 230.08, 75.0], ["M9", 230.08, 81.0],
  ["M9", 236.33, 19.0], ["M9", 236.33, 25.0], ["M9", 236.33, 31.0], ["M9", 236.33, 69.0], ["M9", 236.33, 75.0], ["M9", 236.33, 81.0],
  ["M9", 273.83, 19.0], ["M9", 273.83, 25.0], ["M9", 273.83, 31.0], ["M9", 273.83, 69.0], ["M9", 273.83, 75.0], ["M9", 273.83, 81.0],
  ["M9", 280.08, 19.0], ["M9", 280.08, 25.0], ["M9", 280.08, 31.0], ["M9", 280.08, 69.0], ["M9", 280.08, 75.0], ["M9", 280.08, 81.0],
  ["M9", 286.33, 19.0], ["M9", 286.33, 25.0], ["M9", 286.33, 31.0], ["M9", 286.33, 69.0], ["M9", 286.33, 75.0], ["M9", 286.33, 81.0],
  ["M9", 323.83, 19.0], ["M9", 323.83, 25.0], ["M9", 323.83, 31.0], ["M9", 323.83, 69.0], ["M9", 323.83, 75.0], ["M9", 323.83, 81.0],
  ["M9", 330.08, 19.0], ["M9", 330.08, 25.0], ["M9", 330.08, 31.0], ["M9", 330.08, 69.0], ["M9", 330.08, 75.0], ["M9", 330.08, 81.0],
  ["M9", 336.33, 19.0], ["M9", 336.33, 25.0], ["M9", 336.33, 31.0], ["M9", 336.33, 69.0], ["M9", 336.33, 75.0], ["M9", 336.33, 81.0],
  ["M9", 373.83, 19.0], ["M9", 373.83, 25.0], ["M9", 373.83, 31.0], ["M9", 373.83, 69.0], ["M9", 373.83, 75.0], ["M9", 373.83, 81.0],
  ["M9", 380.08, 19.0], ["M9", 380.08, 25.0], ["M9", 380.08, 31.0], ["M9", 380.08, 69.0], ["M9", 380.08, 75.0], ["M9", 380.08, 81.0],
  ["M9", 386.33, 19.0], ["M9", 386.33, 25.0], ["M9", 386.33, 31.0], ["M9", 386.33, 69.0], ["M9", 386.33, 75.0], ["M9", 386.33, 81.0],
  ["M9", 423.83, 19.0], ["M9", 423.83, 25.0], ["M9", 423.83, 31.0], ["M9", 423.83, 69.0], ["M9", 423.83, 75.0], ["M9", 423.83, 81.0],
  ["M9", 430.08, 19.0], ["M9", 430.08, 25.0], ["M9", 430.08, 31.0], ["M9", 430.08, 69.0], ["M9", 430.08, 75.0], ["M9", 430.08, 81.0],
  ["M9", 436.33, 19.0], ["M9", 436.33, 25.0], ["M9", 436.33, 31.0], ["M9", 436.33, 69.0], ["M9", 436.33, 75.0], ["M9", 436.33, 81.0],
  ["M9", 473.83, 19.0], ["M9", 473.83, 25.0], ["M9", 473.83, 31.0], ["M9", 473.83, 69.0], ["M9", 473.83, 75.0], ["M9", 473.83, 81.0],
  ["M9", 480.08, 19.0], ["M9", 480.08, 25.0], ["M9", 480.08, 31.0], ["M9", 480.08, 69.0], ["M9", 480.08, 75.0], ["M9", 480.08, 81.0],
  ["M9", 486.33, 19.0], ["M9", 486.33, 25.0], ["M9", 486.33, 31.0], ["M9", 486.33, 69.0], ["M9", 486.33, 75.0], ["M9", 486.33, 81.0],
  ["M9", 523.83, 19.0], ["M9", 523.83, 25.0], ["M9", 523.83, 31.0], ["M9", 523.83, 69.0], ["M9", 523.83, 75.0], ["M9", 523.83, 81.0],
  ["M9", 530.08, 19.0], ["M9", 530.08, 25.0], ["M9", 530.08, 31.0], ["M9", 530.08, 69.0], ["M9", 530.08, 75.0], ["M9", 530.08, 81.0],
  ["M9", 536.33, 19.0], ["M9", 536.33, 25.0], ["M9", 536.33, 31.0], ["M9", 536.33, 69.0], ["M9", 536.33, 75.0], ["M9", 536.33, 81.0],
  ["M9", 573.83, 19.0], ["M9", 573.83, 25.0], ["M9", 573.83, 31.0], ["M9", 573.83, 69.0], ["M9", 573.83, 75.0], ["M9", 573.83, 81.0],
  ["M9", 580.08, 19.0], ["M9", 580.08, 25.0], ["M9", 580.08, 31.0], ["M9", 580.08, 69.0], ["M9", 580.08, 75.0], ["M9", 580.08, 81.0],
  ["M9", 586.33, 19.0], ["M9", 586.33, 25.0], ["M9", 586.33, 31.0], ["M9", 586.33, 69.0], ["M9", 586.33, 75.0], ["M9", 586.33, 81.0],
  ["M9", 623.83, 19.0], ["M9", 623.83, 25.0], ["M9", 623.83, 31.0], ["M9", 623.83, 69.0], ["M9", 623.83, 75.0], ["M9", 623.83, 81.0],
  ["M9", 630.08, 19.0], ["M9", 630.08, 25.0], ["M9", 630.08, 31.0], ["M9", 630.08, 69.0], ["M9", 630.08, 75.0], ["M9", 630.08, 81.0],
  ["M9", 636.33, 19.0], ["M9", 636.33, 25.0], ["M9", 636.33, 31.0], ["M9", 636.33, 69.0], ["M9", 636.33, 75.0], ["M9", 636.33, 81.0],
  ["M9", 673.83, 19.0], ["M9", 673.83, 25.0], ["M9", 673.83, 31.0], ["M9", 673.83, 69.0], ["M9", 673.83, 75.0], ["M9", 673.83, 81.0],
  ["M9", 680.08, 19.0], ["M9", 680.08, 25.0], ["M9", 680.08, 31.0], ["M9", 680.08, 69.0], ["M9", 680.08, 75.0], ["M9", 680.08, 81.0],
  ["M9", 686.33, 19.0], ["M9", 686.33, 25.0], ["M9", 686.33, 31.0], ["M9", 686.33, 69.0], ["M9", 686.33, 75.0], ["M9", 686.33, 81.0],
  ["M9", 723.83, 19.0], ["M9", 723.83, 25.0], ["M9", 723.83, 31.0], ["M9", 723.83, 69.0], ["M9", 723.83, 75.0], ["M9", 723.83, 81.0],
  ["M9", 730.08, 19.0], ["M9", 730.08, 25.0], ["M9", 730.08, 31.0], ["M9", 730.08, 69.0], ["M9", 730.08, 75.0], ["M9", 730.08, 81.0],
  ["M9", 736.33, 19.0], ["M9", 736.33, 25.0], ["M9", 736.33, 31.0], ["M9", 736.33, 69.0], ["M9", 736.33, 75.0], ["M9", 736.33, 81.0],
]

# Macros
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "rxa_lane"
lef = "build/rxa_lane/views/rxa_lane.lef"
gds = "build/rxa_lane/6_final.gds"
lib = { slow = "build/rxa_lane/views/rxa_lane_SS.lib", typical = "build/rxa_lane/views/rxa_lane_TT.lib", fast = "build/rxa_lane/views/rxa_lane_FF.lib" }

# Lane bench at the top
# Mutants at the top sit in one lane instance each, so this bench takes
# every lane through the search border cases and the lane resets, and both
# ports through a repeated lane number and past the primitive count's top.
[[extra_bench]]
top = "ludhiana_rxa_lanes_tb"
files = ["model/rxa_model_pkg.sv", "model/rxa_lane_model_pkg.sv", "tb/lane_stimulus_pkg.sv", "tb/ludhiana_rxa_lanes_tb.sv"]
plusargs = [
  "+test=lanes +seed=5",
  "+test=search +seed=1 +first=0 +last=15",
  "+test=search +seed=2 +first=16 +last=31",
  "+test=search +seed=3 +first=32 +last=47",
  "+test=search +seed=4 +first=48 +last=63",
]

# Top bench, further runs
# The design's bench holds the twelve runs that the sign-off command
# allows, so later runs of the same bench, built from the same files, stand
# here.
[[extra_bench]]
top = "ludhiana_rxa_tb"
files = ["model/rxa_model_pkg.sv", "model/rxa_lane_model_pkg.sv", "tb/bench_pkg.sv", "tb/ludhiana_rxa_tb.sv"]
inc = ["tb"]
plusargs = [
  "+test=transcode +seed=13",
  "+test=respace +seed=14",
  "+test=shadows +seed=15",
  "+test=reenable +seed=16",
  "+test=configcopy +seed=17",
]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops replace the plain ones after the floorplan, and the top's own chains are stitched by placement, so the synthesized netlist has no scan."

# Spare cells
# The spare groups need no [[allow]] entry. Their gates drive no pin and their
# flops feed only the scan chain, so structure finds no constant output or
# unread input in them, and an entry that matches no finding fails.

# Crossings
[[crossing]]
scheme = "other"
from = ["rx_rst_n*", "ring_rst_n"]
to = ["u_lane*"]
modes = ["func"]
reason = "Raw reset pins of the lanes, sampled only by each lane's own two-stage synchronizers, which the lane's sign-off checks."

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "Raw reset pins, each sampled by a two-stage synchronizer on its own clock."

[[crossing]]
scheme = "synchroniser"
from = ["*.update_toggle", "*.request", "*.acknowledge"]
reason = "The toggles of the configuration copy and status shadow handshakes."

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_reset_sync.sync_stage[1]"]
reason = "The ring's synchronized reset, taken into core_clk by two-stage synchronizers: the clock control's, which keeps the port gates open while the ring is in reset and for their hold after it, and one in each of its configuration copies, which drops a first sample that the reset may have changed."

[[crossing]]
scheme = "other"
from = ["*.u_node.lane_enable", "*.u_node.port_enable", "*.u_node.drain_reload"]
to = ["*.first_value"]
reason = "The configuration copy's sample at the first core_clk edge after a core reset, taken with no synchronizer. It goes into force four core cycles later only if neither the synchronized update toggle nor the copy's own synchronized ring reset has moved since. The clock node flips the toggle on the edge that writes the value, so a write that lands on the sampling edge shows in the toggle within three cycles, and the toggle's copy then replaces the sample. A ring reset sets the value without always moving the toggle, but the ring side's synchronized reset falls a ring_clk cycle before it does, so the copy sees the reset within the wait and drops the sample. The unit testbench of the configuration copy treats a sample taken within 30 ps of a change of the ring register as a mix of old and new bits, and checks over writes and ring resets around the first edges that no value goes into force that the ring register held for less than two core periods."

[[crossing]]
scheme = "qualified"
from = ["*.u_node.lane_enable", "*.u_node.port_enable", "*.u_node.drain_reload"]
reason = "Ring configuration registers of the clock node, copied into core_clk after the synchronized update toggle."

[[crossing]]
scheme = "qualified"
from = ["*.snapshot"]
reason = "Port status and gate state snapshots, held still until the synchronized request toggle lets ring_clk copy them."

# Power goal
# Release 1.4's 218.6 mW less eight times the partition's saving, since each
# lane counts at the top with the power of its own run. The specification
# derives it (section Power goals).
[[goal]]
figure = "power_mw"
max = 176.76
