a3c2173843404137a2e6d10db2541269b7d34fdbf8db535e027c4be48dd72d0f  build/burgee_pf/final.def
042b1dfa7d480df2d99ce8fa8295d26b353ca6722ce593e58f69604f86b94576  build/burgee_pf/final.v
58696a7fc989b0eded589237a21b7766b9c23ae3ed6c82bba36992b1267af91f  build/burgee_pf_eco/final.def
42527c8b5bb0c4b47ef0a9632ec2e3b805cc4dbc8d8f37589e2a4d659e3baab1  build/burgee_pf_eco/final.v
d3a808ecc352dddd3bb965bc8ca08b09f401567274a87aa79e0d137a0dfbfbf2  build/burgee_pf_1_2/final.def
b4a942f623474f7a53124c77cbd0171ec25a0f7ac2ab8e802e38e9394fc5a7ae  build/burgee_pf_1_2/final.v
5cd277ce7ee26927ad43e6a47e89e32843e7f5b874af4561a28b5a1640fcfd12  build/burgee_pf_1_3/final.def
43fbc936f501b994cd34ab59f2a02e11ef14b42c75404215c6273a0328be19ea  build/burgee_pf_1_3/final.v
965dc1e8deff3c1b929fd8d9abcf11a22366611a36b6faf70e8e57b679984687  build/burgee_pf_2_0/final.def
9a0eb2cf841652dca8c370d44163520ced1d01355e6d21697fb0b749599cb5fb  build/burgee_pf_2_0/final.v
93293e87638ea5c5d293e8151b180f9125743a910324b06bd50fc48b93230868  build/burgee_pf_3_0/final.def
2330975ecf884293ca4d96c2679d1cf305d42fda01c5c57e9f58831654bb01c5  build/burgee_pf_3_0/final.v
f99c5128ba8f992d3640175e217fbd98fe7966641a19e7563138324da8007a51  build/burgee_pf_3_1/final.def
b288d8160ee488269c36f1d66a71a4eb4f5c478d8684436b237a64ffbbc8985c  build/burgee_pf_3_1/final.v
