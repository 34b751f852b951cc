# no replay for an acquire written while a removing snoop is held
s/if core\[c\]\.snoopBusy & core\[c\]\.snoopLine = l & core\[c\]\.snoopKind != SnoopRead then/if false then/
