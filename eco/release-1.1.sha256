c1dc9b9ffc1355b5059a73da46416549aff2defbd4d768ef9bd8c9412dcef882  mpr_top.def
2f54ddacdb2765d17a640a7903057b5deb7b165f2aad4e0d1db6fd79cc618a15  mpr_top.v
44aaad361e82b91bac22e799272dd5893d90a9f0351de2a99a9d64de528208db  6_final.sdc
