# no replay at the snoop compare
s/if kind != SnoopRead & core\[c\]\.acqValid then/if false then/
