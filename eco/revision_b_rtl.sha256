ade3e57c8832968fdbf429a326e12f239718cb70e11a7ce1b3fcc6d3578887f5  rtl/bdof_sync.sv
872a1b0c4ec04a02f11a83b7450a86be93cebbe422756f5421ff6aebe76d10e8  rtl/bdof_reset_sync.sv
fa37bbc8630c4149dfc28862beeaee558b31dd91031fd75955907b24144dca7d  rtl/bdof_clock_gate.sv
c63220f2c79c5f53d3d0d5463f3e4587172d1c8e4e776ca74c0b2c3d213d769c  rtl/bdof_sram_64x64.sv
5a1fda44b26687863b21d41579e77b12ddc31864e82ac33b289d80b3ac2ff2f5  rtl/bdof_cmd.sv
f9081a60c232532c9082a21b3a1747a9e66f8646d31eeb2b8b9b3b43b27dfef4  rtl/bdof_fill.sv
70a3a1a22ef99c9f8c9ae80dd32d8639566776bf1232154af86503b05a2ec621  rtl/bdof_seq.sv
386a09ca2b41ec086bdd6173a649b360104e4ac3aaa6b76b64abd232b4aed872  rtl/bdof_csr.sv
d7e426d3534f587f9bc2f579afb30f752104dcff9f949abeff9a1f26fb732984  rtl/bdof_csr_bridge.sv
ec9a71d2143f7c83af0fdc1ffc1e3c71681042e9afaa6b415bdc0cc3ed48399f  rtl/bdof_passthru.sv
2ee5d4e656cc27220e02ba9718cb609937f68b1bba457834865c662066fe69b5  rtl/bdof_corr.sv
9850ab87e4660f06fcff56ab3c2063d59c711cef8c5b843c12e7596e9ecd6352  rtl/bdof_solver.sv
5dd7ea1cce23f1731d5e696587a8bd2bc89aea23104d53e181a49dc389591daa  rtl/bdof_output_taps.sv
dcd7594000011eedf985487a33ff403b778bfe92861e7fd41286e0de63a4c9c0  rtl/bdof_output_filter.sv
d36827c18e7dfb4b2db5b4449f3a94404901729497c15b897c7ab72771f922d8  rtl/bdof_output_window.sv
53aa1e469c59b9dea0b394209093d14b6a52e8f608c1cb571b26acf6b5914b76  rtl/bdof_output_correct.sv
bd1d6fe37d2889cb8930fb1bf1b3a3474996fac722363717c47c32fb5ab653a0  rtl/bdof_output_reinterp.sv
d44cbcf2980751d4f196aa200ab8774a6c3b97e582e5943125006990949f17ed  rtl/bdof_output.sv
08e33fd32d8f1ad6b2dc622ea369fb012a6514bd038a8523ba45df502ae5a335  rtl/bdof_outbuf.sv
a559a77bb29c31a1a408829143bdfce12da720b6c1dc1563a62b7af0c2cbd3a3  rtl/bdof.sv
