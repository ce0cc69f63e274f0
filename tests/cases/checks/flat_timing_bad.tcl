# Bank 5's copy read without its parasitics
dict unset parasitics u_bank_5
