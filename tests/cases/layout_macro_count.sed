s/^( *- u_store_data\.u_low\.u_macro) fakeregfile_64x64 /\1 fakeram_256x128 /
