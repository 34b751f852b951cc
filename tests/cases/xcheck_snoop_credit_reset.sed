# expect: l2_snp_credit
# The snoop credit count loses its reset value, so the credits granted after the link comes up are unknown.
/credits_owed <= 3'd4;/d
