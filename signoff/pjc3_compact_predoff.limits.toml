kind = "block"
kit = "asap7"
cells = 95000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram7_64x28 = 1.2, fakeregfile_32x46 = 1.6 }

[[timing.clock]]
name = ["clk"]
modes = ["func", "capture"]
period_ns = 0.678
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["hclk"]
modes = ["func", "capture"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

[[timing.port]]
name = ["adc_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.271]

[[timing.port]]
name = ["eq_*"]
modes = ["func", "capture"]
output_ns = [0.0, 0.305]

[[timing.port]]
name = ["cdr_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.441]
output_ns = [0.0, 0.441]

[[timing.port]]
name = ["h*"]
modes = ["func", "capture"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[goal]]
figure = "bench_words_per_cycle"
min = 1.0

[[goal]]
figure = "die_area_um2"
max = 13103.2
