0f2a8df56ab2754f0dc02ccf8662719c2e9af49be61ebd97459b7a345346971a  rtl/tmu_icg.sv
7c108bbe341fd42d84690942d2d0acca44820397e53706e70cd1e319cb643ca5  rtl/tmu_sram_tag.sv
94e3898f02e4a76b5b32050240bdd70a58caba7d242e54d95a08c2eeb5b6e4a0  rtl/tmu_sram_bank.sv
4e055ce719aece4f33fd262d6e590974dcdb5a8fd26ce85f4d347b6da2405931  rtl/tmu_reset.sv
ad12d26a55e471df0b9a7d63f20aa41f13f7b03b79ed4b4897837bd78aacde34  rtl/tmu_pt.sv
c85ccfcff2c40509374dbf220d4328924eaa1df09c9323f407731a5b845f0234  rtl/tmu_ingress.sv
8cb88bddac5cbd8cd193b90e6708c6b697e378028ad02205b6ce7a12e8ed0f6b  rtl/tmu_arb.sv
64fd2b4ff132fc75c23f258321c6dc3a79ec9f6bb3aaf2593b2b30e5bfe0593e  rtl/tmu_desc.sv
8b6c78337538ce2cadd6eeb90b4fe25555d551d32a2c9fc821304df4d2766d9f  rtl/tmu_addr_px.sv
43cf93fc0bc1a1482122a82d742fcffe4c1938b4356179e1817bde70d4c2281e  rtl/tmu_addr.sv
0ec7bc2cd842614ff5c37993e06b84d0068379144e51999f212cb69258cb43c3  rtl/tmu_tag.sv
0b334f144396953c9fef089c21fc0840ad23411eacc5dda90939030424897ed7  rtl/tmu_miss.sv
6ea9ef5ed4de377730c1ea288ac7b4661df4c2ee1b9066cd435ec9ceb7ed6268  rtl/tmu_pend.sv
af30143305514d83313bc8e2c366a90b0e7570c36d3c764a4ddc248a8833a731  rtl/tmu_bank.sv
2a507606524dd761e07db34a711a7e81011233c57bedcbb6f48d389b5c42a9b8  rtl/tmu_xbar.sv
2279050de1aee29ee495862211f32d0c57db817fae3a1d233720ed10ba510799  rtl/tmu_filt.sv
06d271f214bca7bfc40ccd5598767ad94c9fa9df4ebd27f037fe4ba7aa1376a5  rtl/tmu_ret.sv
addc88aba1888528bd3a0f6521b0046f03efbd5a34c2f85d2d0ea6f721adf06e  rtl/tmu_stall.sv
6a8456f7ac1e2cd65a1b51afb0ada8f82ebd456e2b44686f4c92f9886077a9b4  rtl/gelada_tmu.sv
