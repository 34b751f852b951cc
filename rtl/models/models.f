rtl/models/fakeram_256x128.sv
rtl/models/fakeregfile_64x64.sv
