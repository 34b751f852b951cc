/^ *- g_bank\\\[5\\\]\.u_bank_slice\.u_bank\.u_macro fakeram_256x128 /{
  s/(\) )N( |;)/\1FN\2/
  t
  s/(\) )FN( |;)/\1N\2/
  t
  s/(\) )S( |;)/\1FS\2/
  t
  s/(\) )FS( |;)/\1S\2/
}
