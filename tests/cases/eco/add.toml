# refused: the patch adds a placed cell (eco_buffer)
[[add]]
cell = "eco_buffer"
kind = "BUFx2"
