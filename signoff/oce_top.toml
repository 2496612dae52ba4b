# Ontario-CE estimator top (oce_top) with its four hardened partitions
include = "signoff/oce_top.limits.toml"
design = "designs/oce_top.json"

[vars]
partition = "build/flow/oce_part"

[files]
synth = "build/flow/oce_top/synth.v"
def = "build/flow/oce_top/final.def"
gds = "build/flow/oce_top/final.gds"

# Supply: each rail's bumps stand every 50 um along the strip (VDD at x = 12.5 + 50k um,
# VSS at 37.5 + 50k um) in two rows at a quarter and three quarters of the height, each a
# 16 um pad over three M9 straps of its rail; every bump feeds its straps at five points
# each under the pad. The lists are printed by
#   python3 scripts/bump_sources.py --width 561.6 --height 112.32
[power]
sources.VDD = [
    ["M9", 6.50, 22.08], ["M9", 6.50, 25.08], ["M9", 6.50, 28.08], ["M9", 6.50, 31.08], ["M9", 6.50, 34.08], ["M9", 12.50, 22.08], ["M9", 12.50, 25.08], ["M9", 12.50, 28.08], ["M9", 12.50, 31.08], ["M9", 12.50, 34.08], ["M9", 18.50, 22.08], ["M9", 18.50, 25.08], ["M9", 18.50, 28.08], ["M9", 18.50, 31.08], ["M9", 18.50, 34.08],
    ["M9", 6.50, 78.24], ["M9", 6.50, 81.24], ["M9", 6.50, 84.24], ["M9", 6.50, 87.24], ["M9", 6.50, 90.24], ["M9", 12.50, 78.24], ["M9", 12.50, 81.24], ["M9", 12.50, 84.24], ["M9", 12.50, 87.24], ["M9", 12.50, 90.24], ["M9", 18.50, 78.24], ["M9", 18.50, 81.24], ["M9", 18.50, 84.24], ["M9", 18.50, 87.24], ["M9", 18.50, 90.24],
    ["M9", 56.50, 22.08], ["M9", 56.50, 25.08], ["M9", 56.50, 28.08], ["M9", 56.50, 31.08], ["M9", 56.50, 34.08], ["M9", 62.50, 22.08], ["M9", 62.50, 25.08], ["M9", 62.50, 28.08], ["M9", 62.50, 31.08], ["M9", 62.50, 34.08], ["M9", 68.50, 22.08], ["M9", 68.50, 25.08], ["M9", 68.50, 28.08], ["M9", 68.50, 31.08], ["M9", 68.50, 34.08],
    ["M9", 56.50, 78.24], ["M9", 56.50, 81.24], ["M9", 56.50, 84.24], ["M9", 56.50, 87.24], ["M9", 56.50, 90.24], ["M9", 62.50, 78.24], ["M9", 62.50, 81.24], ["M9", 62.50, 84.24], ["M9", 62.50, 87.24], ["M9", 62.50, 90.24], ["M9", 68.50, 78.24], ["M9", 68.50, 81.24], ["M9", 68.50, 84.24], ["M9", 68.50, 87.24], ["M9", 68.50, 90.24],
    ["M9", 106.50, 22.08], ["M9", 106.50, 25.08], ["M9", 106.50, 28.08], ["M9", 106.50, 31.08], ["M9", 106.50, 34.08], ["M9", 112.50, 22.08], ["M9", 112.50, 25.08], ["M9", 112.50, 28.08], ["M9", 112.50, 31.08], ["M9", 112.50, 34.08], ["M9", 118.50, 22.08], ["M9", 118.50, 25.08], ["M9", 118.50, 28.08], ["M9", 118.50, 31.08], ["M9", 118.50, 34.08],
    ["M9", 106.50, 78.24], ["M9", 106.50, 81.24], ["M9", 106.50, 84.24], ["M9", 106.50, 87.24], ["M9", 106.50, 90.24], ["M9", 112.50, 78.24], ["M9", 112.50, 81.24], ["M9", 112.50, 84.24], ["M9", 112.50, 87.24], ["M9", 112.50, 90.24], ["M9", 118.50, 78.24], ["M9", 118.50, 81.24], ["M9", 118.50, 84.24], ["M9", 118.50, 87.24], ["M9", 118.50, 90.24],
    ["M9", 156.50, 22.08], ["M9", 156.50, 25.08], ["M9", 156.50, 28.08], ["M9", 156.50, 31.08], ["M9", 156.50, 34.08], ["M9", 162.50, 22.08], ["M9", 162.50, 25.08], ["M9", 162.50, 28.08], ["M9", 162.50, 31.08], ["M9", 162.50, 34.08], ["M9", 168.50, 22.08], ["M9", 168.50, 25.08], ["M9", 168.50, 28.08], ["M9", 168.50, 31.08], ["M9", 168.50, 34.08],
    ["M9", 156.50, 78.24], ["M9", 156.50, 81.24], ["M9", 156.50, 84.24], ["M9", 156.50, 87.24], ["M9", 156.50, 90.24], ["M9", 162.50, 78.24], ["M9", 162.50, 81.24], ["M9", 162.50, 84.24], ["M9", 162.50, 87.24], ["M9", 162.50, 90.24], ["M9", 168.50, 78.24], ["M9", 168.50, 81.24], ["M9", 168.50, 84.24], ["M9", 168.50, 87.24], ["M9", 168.50, 90.24],
    ["M9", 206.50, 22.08], ["M9", 206.50, 25.08], ["M9", 206.50, 28.08], ["M9", 206.50, 31.08], ["M9", 206.50, 34.08], ["M9", 212.50, 22.08], ["M9", 212.50, 25.08], ["M9", 212.50, 28.08], ["M9", 212.50, 31.08], ["M9", 212.50, 34.08], ["M9", 218.50, 22.08], ["M9", 218.50, 25.08], ["M9", 218.50, 28.08], ["M9", 218.50, 31.08], ["M9", 218.50, 34.08],
    ["M9", 206.50, 78.24], ["M9", 206.50, 81.24], ["M9", 206.50, 84.24], ["M9", 206.50, 87.24], ["M9", 206.50, 90.24], ["M9", 212.50, 78.24], ["M9", 212.50, 81.24], ["M9", 212.50, 84.24], ["M9", 212.50, 87.24], ["M9", 212.50, 90.24], ["M9", 218.50, 78.24], ["M9", 218.50, 81.24], ["M9", 218.50, 84.24], ["M9", 218.50, 87.24], ["M9", 218.50, 90.24],
    ["M9", 256.50, 22.08], ["M9", 256.50, 25.08], ["M9", 256.50, 28.08], ["M9", 256.50, 31.08], ["M9", 256.50, 34.08], ["M9", 262.50, 22.08], ["M9", 262.50, 25.08], ["M9", 262.50, 28.08], ["M9", 262.50, 31.08], ["M9", 262.50, 34.08], ["M9", 268.50, 22.08], ["M9", 268.50, 25.08], ["M9", 268.50, 28.08], ["M9", 268.50, 31.08], ["M9", 268.50, 34.08],
    ["M9", 256.50, 78.24], ["M9", 256.50, 81.24], ["M9", 256.50, 84.24], ["M9", 256.50, 87.24], ["M9", 256.50, 90.24], ["M9", 262.50, 78.24], ["M9", 262.50, 81.24], ["M9", 262.50, 84.24], ["M9", 262.50, 87.24], ["M9", 262.50, 90.24], ["M9", 268.50, 78.24], ["M9", 268.50, 81.24], ["M9", 268.50, 84.24], ["M9", 268.50, 87.24], ["M9", 268.50, 90.24],
    ["M9", 306.50, 22.08], ["M9", 306.50, 25.08], ["M9", 306.50, 28.08], ["M9", 306.50, 31.08], ["M9", 306.50, 34.08], ["M9", 312.50, 22.08], ["M9", 312.50, 25.08], ["M9", 312.50, 28.08], ["M9", 312.50, 31.08], ["M9", 312.50, 34.08], ["M9", 318.50, 22.08], ["M9", 318.50, 25.08], ["M9", 318.50, 28.08], ["M9", 318.50, 31.08], ["M9", 318.50, 34.08],
    ["M9", 306.50, 78.24], ["M9", 306.50, 81.24], ["M9", 306.50, 84.24], ["M9", 306.50, 87.24], ["M9", 306.50, 90.24], ["M9", 312.50, 78.24], ["M9", 312.50, 81.24], ["M9", 312.50, 84.24], ["M9", 312.50, 87.24], ["M9", 312.50, 90.24], ["M9", 318.50, 78.24], ["M9", 318.50, 81.24], ["M9", 318.50, 84.24], ["M9", 318.50, 87.24], ["M9", 318.50, 90.24],
    ["M9", 356.50, 22.08], ["M9", 356.50, 25.08], ["M9", 356.50, 28.08], ["M9", 356.50, 31.08], ["M9", 356.50, 34.08], ["M9", 362.50, 22.08], ["M9", 362.50, 25.08], ["M9", 362.50, 28.08], ["M9", 362.50, 31.08], ["M9", 362.50, 34.08], ["M9", 368.50, 22.08], ["M9", 368.50, 25.08], ["M9", 368.50, 28.08], ["M9", 368.50, 31.08], ["M9", 368.50, 34.08],
    ["M9", 356.50, 78.24], ["M9", 356.50, 81.24], ["M9", 356.50, 84.24], ["M9", 356.50, 87.24], ["M9", 356.50, 90.24], ["M9", 362.50, 78.24], ["M9", 362.50, 81.24], ["M9", 362.50, 84.24], ["M9", 362.50, 87.24], ["M9", 362.50, 90.24], ["M9", 368.50, 78.24], ["M9", 368.50, 81.24], ["M9", 368.50, 84.24], ["M9", 368.50, 87.24], ["M9", 368.50, 90.24],
    ["M9", 406.50, 22.08], ["M9", 406.50, 25.08], ["M9", 406.50, 28.08], ["M9", 406.50, 31.08], ["M9", 406.50, 34.08], ["M9", 412.50, 22.08], ["M9", 412.50, 25.08], ["M9", 412.50, 28.08], ["M9", 412.50, 31.08], ["M9", 412.50, 34.08], ["M9", 418.50, 22.08], ["M9", 418.50, 25.08], ["M9", 418.50, 28.08], ["M9", 418.50, 31.08], ["M9", 418.50, 34.08],
    ["M9", 406.50, 78.24], ["M9", 406.50, 81.24], ["M9", 406.50, 84.24], ["M9", 406.50, 87.24], ["M9", 406.50, 90.24], ["M9", 412.50, 78.24], ["M9", 412.50, 81.24], ["M9", 412.50, 84.24], ["M9", 412.50, 87.24], ["M9", 412.50, 90.24], ["M9", 418.50, 78.24], ["M9", 418.50, 81.24], ["M9", 418.50, 84.24], ["M9", 418.50, 87.24], ["M9", 418.50, 90.24],
    ["M9", 456.50, 22.08], ["M9", 456.50, 25.08], ["M9", 456.50, 28.08], ["M9", 456.50, 31.08], ["M9", 456.50, 34.08], ["M9", 462.50, 22.08], ["M9", 462.50, 25.08], ["M9", 462.50, 28.08], ["M9", 462.50, 31.08], ["M9", 462.50, 34.08], ["M9", 468.50, 22.08], ["M9", 468.50, 25.08], ["M9", 468.50, 28.08], ["M9", 468.50, 31.08], ["M9", 468.50, 34.08],
    ["M9", 456.50, 78.24], ["M9", 456.50, 81.24], ["M9", 456.50, 84.24], ["M9", 456.50, 87.24], ["M9", 456.50, 90.24], ["M9", 462.50, 78.24], ["M9", 462.50, 81.24], ["M9", 462.50, 84.24], ["M9", 462.50, 87.24], ["M9", 462.50, 90.24], ["M9", 468.50, 78.24], ["M9", 468.50, 81.24], ["M9", 468.50, 84.24], ["M9", 468.50, 87.24], ["M9", 468.50, 90.24],
    ["M9", 506.50, 22.08], ["M9", 506.50, 25.08], ["M9", 506.50, 28.08], ["M9", 506.50, 31.08], ["M9", 506.50, 34.08], ["M9", 512.50, 22.08], ["M9", 512.50, 25.08], ["M9", 512.50, 28.08], ["M9", 512.50, 31.08], ["M9", 512.50, 34.08], ["M9", 518.50, 22.08], ["M9", 518.50, 25.08], ["M9", 518.50, 28.08], ["M9", 518.50, 31.08], ["M9", 518.50, 34.08],
    ["M9", 506.50, 78.24], ["M9", 506.50, 81.24], ["M9", 506.50, 84.24], ["M9", 506.50, 87.24], ["M9", 506.50, 90.24], ["M9", 512.50, 78.24], ["M9", 512.50, 81.24], ["M9", 512.50, 84.24], ["M9", 512.50, 87.24], ["M9", 512.50, 90.24], ["M9", 518.50, 78.24], ["M9", 518.50, 81.24], ["M9", 518.50, 84.24], ["M9", 518.50, 87.24], ["M9", 518.50, 90.24],
]
sources.VSS = [
    ["M9", 31.50, 22.08], ["M9", 31.50, 25.08], ["M9", 31.50, 28.08], ["M9", 31.50, 31.08], ["M9", 31.50, 34.08], ["M9", 37.50, 22.08], ["M9", 37.50, 25.08], ["M9", 37.50, 28.08], ["M9", 37.50, 31.08], ["M9", 37.50, 34.08], ["M9", 43.50, 22.08], ["M9", 43.50, 25.08], ["M9", 43.50, 28.08], ["M9", 43.50, 31.08], ["M9", 43.50, 34.08],
    ["M9", 31.50, 78.24], ["M9", 31.50, 81.24], ["M9", 31.50, 84.24], ["M9", 31.50, 87.24], ["M9", 31.50, 90.24], ["M9", 37.50, 78.24], ["M9", 37.50, 81.24], ["M9", 37.50, 84.24], ["M9", 37.50, 87.24], ["M9", 37.50, 90.24], ["M9", 43.50, 78.24], ["M9", 43.50, 81.24], ["M9", 43.50, 84.24], ["M9", 43.50, 87.24], ["M9", 43.50, 90.24],
    ["M9", 81.50, 22.08], ["M9", 81.50, 25.08], ["M9", 81.50, 28.08], ["M9", 81.50, 31.08], ["M9", 81.50, 34.08], ["M9", 87.50, 22.08], ["M9", 87.50, 25.08], ["M9", 87.50, 28.08], ["M9", 87.50, 31.08], ["M9", 87.50, 34.08], ["M9", 93.50, 22.08], ["M9", 93.50, 25.08], ["M9", 93.50, 28.08], ["M9", 93.50, 31.08], ["M9", 93.50, 34.08],
    ["M9", 81.50, 78.24], ["M9", 81.50, 81.24], ["M9", 81.50, 84.24], ["M9", 81.50, 87.24], ["M9", 81.50, 90.24], ["M9", 87.50, 78.24], ["M9", 87.50, 81.24], ["M9", 87.50, 84.24], ["M9", 87.50, 87.24], ["M9", 87.50, 90.24], ["M9", 93.50, 78.24], ["M9", 93.50, 81.24], ["M9", 93.50, 84.24], ["M9", 93.50, 87.24], ["M9", 93.50, 90.24],
    ["M9", 131.50, 22.08], ["M9", 131.50, 25.08], ["M9", 131.50, 28.08], ["M9", 131.50, 31.08], ["M9", 131.50, 34.08], ["M9", 137.50, 22.08], ["M9", 137.50, 25.08], ["M9", 137.50, 28.08], ["M9", 137.50, 31.08], ["M9", 137.50, 34.08], ["M9", 143.50, 22.08], ["M9", 143.50, 25.08], ["M9", 143.50, 28.08], ["M9", 143.50, 31.08], ["M9", 143.50, 34.08],
    ["M9", 131.50, 78.24], ["M9", 131.50, 81.24], ["M9", 131.50, 84.24], ["M9", 131.50, 87.24], ["M9", 131.50, 90.24], ["M9", 137.50, 78.24], ["M9", 137.50, 81.24], ["M9", 137.50, 84.24], ["M9", 137.50, 87.24], ["M9", 137.50, 90.24], ["M9", 143.50, 78.24], ["M9", 143.50, 81.24], ["M9", 143.50, 84.24], ["M9", 143.50, 87.24], ["M9", 143.50, 90.24],
    ["M9", 181.50, 22.08], ["M9", 181.50, 25.08], ["M9", 181.50, 28.08], ["M9", 181.50, 31.08], ["M9", 181.50, 34.08], ["M9", 187.50, 22.08], ["M9", 187.50, 25.08], ["M9", 187.50, 28.08], ["M9", 187.50, 31.08], ["M9", 187.50, 34.08], ["M9", 193.50, 22.08], ["M9", 193.50, 25.08], ["M9", 193.50, 28.08], ["M9", 193.50, 31.08], ["M9", 193.50, 34.08],
    ["M9", 181.50, 78.24], ["M9", 181.50, 81.24], ["M9", 181.50, 84.24], ["M9", 181.50, 87.24], ["M9", 181.50, 90.24], ["M9", 187.50, 78.24], ["M9", 187.50, 81.24], ["M9", 187.50, 84.24], ["M9", 187.50, 87.24], ["M9", 187.50, 90.24], ["M9", 193.50, 78.24], ["M9", 193.50, 81.24], ["M9", 193.50, 84.24], ["M9", 193.50, 87.24], ["M9", 193.50, 90.24],
    ["M9", 231.50, 22.08], ["M9", 231.50, 25.08], ["M9", 231.50, 28.08], ["M9", 231.50, 31.08], ["M9", 231.50, 34.08], ["M9", 237.50, 22.08], ["M9", 237.50, 25.08], ["M9", 237.50, 28.08], ["M9", 237.50, 31.08], ["M9", 237.50, 34.08], ["M9", 243.50, 22.08], ["M9", 243.50, 25.08], ["M9", 243.50, 28.08], ["M9", 243.50, 31.08], ["M9", 243.50, 34.08],
    ["M9", 231.50, 78.24], ["M9", 231.50, 81.24], ["M9", 231.50, 84.24], ["M9", 231.50, 87.24], ["M9", 231.50, 90.24], ["M9", 237.50, 78.24], ["M9", 237.50, 81.24], ["M9", 237.50, 84.24], ["M9", 237.50, 87.24], ["M9", 237.50, 90.24], ["M9", 243.50, 78.24], ["M9", 243.50, 81.24], ["M9", 243.50, 84.24], ["M9", 243.50, 87.24], ["M9", 243.50, 90.24],
    ["M9", 281.50, 22.08], ["M9", 281.50, 25.08], ["M9", 281.50, 28.08], ["M9", 281.50, 31.08], ["M9", 281.50, 34.08], ["M9", 287.50, 22.08], ["M9", 287.50, 25.08], ["M9", 287.50, 28.08], ["M9", 287.50, 31.08], ["M9", 287.50, 34.08], ["M9", 293.50, 22.08], ["M9", 293.50, 25.08], ["M9", 293.50, 28.08], ["M9", 293.50, 31.08], ["M9", 293.50, 34.08],
    ["M9", 281.50, 78.24], ["M9", 281.50, 81.24], ["M9", 281.50, 84.24], ["M9", 281.50, 87.24], ["M9", 281.50, 90.24], ["M9", 287.50, 78.24], ["M9", 287.50, 81.24], ["M9", 287.50, 84.24], ["M9", 287.50, 87.24], ["M9", 287.50, 90.24], ["M9", 293.50, 78.24], ["M9", 293.50, 81.24], ["M9", 293.50, 84.24], ["M9", 293.50, 87.24], ["M9", 293.50, 90.24],
    ["M9", 331.50, 22.08], ["M9", 331.50, 25.08], ["M9", 331.50, 28.08], ["M9", 331.50, 31.08], ["M9", 331.50, 34.08], ["M9", 337.50, 22.08], ["M9", 337.50, 25.08], ["M9", 337.50, 28.08], ["M9", 337.50, 31.08], ["M9", 337.50, 34.08], ["M9", 343.50, 22.08], ["M9", 343.50, 25.08], ["M9", 343.50, 28.08], ["M9", 343.50, 31.08], ["M9", 343.50, 34.08],
    ["M9", 331.50, 78.24], ["M9", 331.50, 81.24], ["M9", 331.50, 84.24], ["M9", 331.50, 87.24], ["M9", 331.50, 90.24], ["M9", 337.50, 78.24], ["M9", 337.50, 81.24], ["M9", 337.50, 84.24], ["M9", 337.50, 87.24], ["M9", 337.50, 90.24], ["M9", 343.50, 78.24], ["M9", 343.50, 81.24], ["M9", 343.50, 84.24], ["M9", 343.50, 87.24], ["M9", 343.50, 90.24],
    ["M9", 381.50, 22.08], ["M9", 381.50, 25.08], ["M9", 381.50, 28.08], ["M9", 381.50, 31.08], ["M9", 381.50, 34.08], ["M9", 387.50, 22.08], ["M9", 387.50, 25.08], ["M9", 387.50, 28.08], ["M9", 387.50, 31.08], ["M9", 387.50, 34.08], ["M9", 393.50, 22.08], ["M9", 393.50, 25.08], ["M9", 393.50, 28.08], ["M9", 393.50, 31.08], ["M9", 393.50, 34.08],
    ["M9", 381.50, 78.24], ["M9", 381.50, 81.24], ["M9", 381.50, 84.24], ["M9", 381.50, 87.24], ["M9", 381.50, 90.24], ["M9", 387.50, 78.24], ["M9", 387.50, 81.24], ["M9", 387.50, 84.24], ["M9", 387.50, 87.24], ["M9", 387.50, 90.24], ["M9", 393.50, 78.24], ["M9", 393.50, 81.24], ["M9", 393.50, 84.24], ["M9", 393.50, 87.24], ["M9", 393.50, 90.24],
    ["M9", 431.50, 22.08], ["M9", 431.50, 25.08], ["M9", 431.50, 28.08], ["M9", 431.50, 31.08], ["M9", 431.50, 34.08], ["M9", 437.50, 22.08], ["M9", 437.50, 25.08], ["M9", 437.50, 28.08], ["M9", 437.50, 31.08], ["M9", 437.50, 34.08], ["M9", 443.50, 22.08], ["M9", 443.50, 25.08], ["M9", 443.50, 28.08], ["M9", 443.50, 31.08], ["M9", 443.50, 34.08],
    ["M9", 431.50, 78.24], ["M9", 431.50, 81.24], ["M9", 431.50, 84.24], ["M9", 431.50, 87.24], ["M9", 431.50, 90.24], ["M9", 437.50, 78.24], ["M9", 437.50, 81.24], ["M9", 437.50, 84.24], ["M9", 437.50, 87.24], ["M9", 437.50, 90.24], ["M9", 443.50, 78.24], ["M9", 443.50, 81.24], ["M9", 443.50, 84.24], ["M9", 443.50, 87.24], ["M9", 443.50, 90.24],
    ["M9", 481.50, 22.08], ["M9", 481.50, 25.08], ["M9", 481.50, 28.08], ["M9", 481.50, 31.08], ["M9", 481.50, 34.08], ["M9", 487.50, 22.08], ["M9", 487.50, 25.08], ["M9", 487.50, 28.08], ["M9", 487.50, 31.08], ["M9", 487.50, 34.08], ["M9", 493.50, 22.08], ["M9", 493.50, 25.08], ["M9", 493.50, 28.08], ["M9", 493.50, 31.08], ["M9", 493.50, 34.08],
    ["M9", 481.50, 78.24], ["M9", 481.50, 81.24], ["M9", 481.50, 84.24], ["M9", 481.50, 87.24], ["M9", 481.50, 90.24], ["M9", 487.50, 78.24], ["M9", 487.50, 81.24], ["M9", 487.50, 84.24], ["M9", 487.50, 87.24], ["M9", 487.50, 90.24], ["M9", 493.50, 78.24], ["M9", 493.50, 81.24], ["M9", 493.50, 84.24], ["M9", 493.50, 87.24], ["M9", 493.50, 90.24],
    ["M9", 531.50, 22.08], ["M9", 531.50, 25.08], ["M9", 531.50, 28.08], ["M9", 531.50, 31.08], ["M9", 531.50, 34.08], ["M9", 537.50, 22.08], ["M9", 537.50, 25.08], ["M9", 537.50, 28.08], ["M9", 537.50, 31.08], ["M9", 537.50, 34.08], ["M9", 543.50, 22.08], ["M9", 543.50, 25.08], ["M9", 543.50, 28.08], ["M9", 543.50, 31.08], ["M9", 543.50, 34.08],
    ["M9", 531.50, 78.24], ["M9", 531.50, 81.24], ["M9", 531.50, 84.24], ["M9", 531.50, 87.24], ["M9", 531.50, 90.24], ["M9", 537.50, 78.24], ["M9", 537.50, 81.24], ["M9", 537.50, 84.24], ["M9", 537.50, 87.24], ["M9", 537.50, 90.24], ["M9", 543.50, 78.24], ["M9", 543.50, 81.24], ["M9", 543.50, 84.24], ["M9", 543.50, 87.24], ["M9", 543.50, 90.24],
]

# Modes, the functional one first
[[mode]]
name = "func"
sdc = ["flow/sdc/oce_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/oce_top_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/sdc/oce_top_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/sdc/oce_top_mbist.sdc"]

[[mode]]
name = "tap"
sdc = ["flow/sdc/oce_top_tap.sdc"]

# Hardened partition
[[macro]]
name = "oce_part"
lef = "$partition/oce_part.lef"
gds = "$partition/final.gds"
lib = { slow = "$partition/oce_part_ss.lib", typical = "$partition/oce_part_tt.lib", fast = "$partition/oce_part_ff.lib" }

# Memories, at the top and inside the partitions
[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["rtl/macros/fakeram_256x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched after the first global placement; the RTL ties scan_out low"

# Lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain leaves a partition or changes clock tree"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func", "shift", "capture", "mbist", "tap"]
reason = "each reset enters through the two-flop oce_sync of its own domain"

[[crossing]]
scheme = "reset"
from = ["trst_n"]
to = ["u_tap.u_reset_sync.stage_first", "u_bist_mode_sync.stage_first"]
reason = "trst_n enters the TAP through oce_sync, and it gates bist_mode low ahead of the core's bist_mode synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_tap.reset_hold"]
reason = "the TAP's reset flag holds bist_mode low ahead of the core's bist_mode synchronizer, as trst_n does"

[[crossing]]
scheme = "other"
from = ["trst_n"]
to = ["u_tap.reset_hold"]
reason = "the TAP's one asynchronous register: set while trst_n is low, so that a power-up with tck parked cannot come up in test mode; cleared by the next tck edge"

[[crossing]]
scheme = "other"
from = ["trst_n", "u_tap.reset_hold", "u_tap.test_ctrl"]
to = ["u_reg_port.u_reg_clock_mux.u_cell", "u_tap.u_data_clock_mux.u_cell"]
modes = ["tap"]
reason = "test_mode selects the clock muxes; it changes only during test set-up, while the register port and the TAP data registers are idle"

# Register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.u_front.request", "u_reg_port.u_registers.acknowledge"]
reason = "four-phase request and acknowledge, each through oce_sync in the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.u_front.request_we", "u_reg_port.u_front.request_address", "u_reg_port.u_front.request_wdata"]
reason = "the request word is held while the request is high and copied by the core after the request synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.u_registers.acknowledge_data"]
reason = "the read data is held while the acknowledge is high and copied by the front end after the acknowledge synchronizer"

# Register port in test mode
[[crossing]]
scheme = "static"
from = ["reg_req", "reg_we", "reg_addr", "reg_wdata"]
modes = ["shift", "capture"]
reason = "in test mode the register-port tree runs on clk and the tester holds the register port idle"

# TAP and MBIST
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_ctrl"]
reason = "bist_mode and the BIST start bit reach the core through oce_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.done"]
reason = "done reaches the TAP data tree through oce_sync"

[[crossing]]
scheme = "static"
from = ["u_link_*.bist_fail_out", "u_link_*.bist_fail_addr_out", "u_ref_store.u_ram.u_collar.fail", "u_ref_store.u_ram.u_collar.first_addr", "u_tap_history.u_ram.u_collar.fail", "u_tap_history.u_ram.u_collar.first_addr"]
to = ["u_tap.status_shift"]
reason = "the BIST results are static from before done rises until the next start, and BIST_STATUS is read only after done"

[[crossing]]
scheme = "other"
from = ["u_tap.u_controller.capture_dr", "u_tap.u_controller.shift_dr", "u_tap.bypass_shift", "u_tap.idcode_shift", "u_tap.status_shift"]
modes = ["tap"]
reason = "with test_mode set the TAP data registers run on clk and are not scanned through the TAP; only TEST_CTRL and BIST_CTRL, on the raw tck tree, are used then"

# Scan pins outside shift
[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func", "capture", "mbist", "tap"]
reason = "scan_in is held outside shift; the scan input of the first flop of each chain keeps its check"

# Unreachable saturation
[[coverage.exclude]]
module = "oce_branch_stats"
text = ["if (sum_wide[SUM_WIDTH] != sum_wide[SUM_WIDTH-1]) begin", "sum_updated = sum_wide[SUM_WIDTH] ?"]
reason = "an entry takes at most 4,032 updates of |y| <= 128 between two of its own merge slots, and a slot keeps at most 3/4 of the sum of an entry with a count of 64 or more, so |sum| stays below 1,548,292, under the 22-bit field's 2^21"

[[coverage.exclude]]
module = "oce_ls_accum"
text = ["if (r_wide[term][R_WIDTH] != r_wide[term][R_WIDTH-1]) begin", "r_next[term] = r_wide[term][R_WIDTH] ?"]
reason = "an R term adds at most 4 lanes x 9 = 36 a cycle and restarts every 4,096 cycles, so |R| <= 147,456, under the 20-bit field's 2^19"

[[coverage.exclude]]
module = "oce_ls_accum"
text = ["if (p_wide[k][P_WIDTH] != p_wide[k][P_WIDTH-1]) begin", "p_next[k] = p_wide[k][P_WIDTH] ?"]
reason = "a p term adds at most 4 lanes x 3 x 128 = 1,536 a cycle and restarts every 4,096 cycles, so |p| <= 6,291,456, under the 24-bit field's 2^23"

[[coverage.exclude]]
module = "oce_solver"
text = ["default: state <= IDLE;"]
reason = "the state register is reset to IDLE and only loaded with one of its 27 named codes, so codes 27 to 31 never occur"

[[coverage.exclude]]
module = "oce_ref_store"
text = ["end else if (pair_index[5*t +: 5] == expected) begin"]
reason = "a partition sends the 32 REFPAIR packets of a fresh set in order from pair 0, and only a core reset clears expected, together with the streams, so a pair other than 0 always equals expected"
