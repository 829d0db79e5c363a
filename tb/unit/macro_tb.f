tb/macros/fakeram_256x128.sv
tb/macros/fakeregfile_128x64.sv
tb/macros/fakeregfile_64x64.sv
tb/unit/macro_tb.sv
