# eco152 round 3 on round 2, written by eco/eco152_round3.tcl
swap _087737_ INVx1_ASAP7_75t_L INVx2_ASAP7_75t_L
swap _087804_ INVx1_ASAP7_75t_R INVx2_ASAP7_75t_R
swap _087809_ NOR2xp67_ASAP7_75t_R NOR2xp33_ASAP7_75t_R
swap _088210_ INVx3_ASAP7_75t_SL INVx4_ASAP7_75t_SL
swap _088760_ INVx1_ASAP7_75t_SL INVx2_ASAP7_75t_SL
swap _088777_ INVx3_ASAP7_75t_SL INVx4_ASAP7_75t_SL
swap _089676_ INVx1_ASAP7_75t_SL INVx2_ASAP7_75t_SL
swap _090820_ AND2x2_ASAP7_75t_L AND2x4_ASAP7_75t_L
swap _090993_ NAND2x1_ASAP7_75t_R NAND2x2_ASAP7_75t_R
swap _090995_ AO21x1_ASAP7_75t_R AO21x2_ASAP7_75t_R
swap _091358_ INVx2_ASAP7_75t_SL INVx3_ASAP7_75t_SL
swap _091461_ INVx1_ASAP7_75t_SL INVx2_ASAP7_75t_SL
swap _091466_ XNOR2x2_ASAP7_75t_R XNOR2x1_ASAP7_75t_R
swap _092094_ INVx1_ASAP7_75t_SL INVx2_ASAP7_75t_SL
swap _092523_ AND2x2_ASAP7_75t_SL AND2x4_ASAP7_75t_SL
swap _092739_ INVx1_ASAP7_75t_SL INVx2_ASAP7_75t_SL
swap _094141_ XOR2x2_ASAP7_75t_R XOR2x1_ASAP7_75t_R
swap _094716_ INVx2_ASAP7_75t_SL INVx3_ASAP7_75t_SL
swap _097002_ INVx8_ASAP7_75t_SL INVx11_ASAP7_75t_SL
swap _097100_ INVx1_ASAP7_75t_SL INVx2_ASAP7_75t_SL
swap _097184_ NOR2x1_ASAP7_75t_SL NOR2x2_ASAP7_75t_SL
swap _097186_ AO21x1_ASAP7_75t_L AO21x2_ASAP7_75t_L
swap _097426_ AND2x2_ASAP7_75t_SL AND2x4_ASAP7_75t_SL
swap _097928_ XOR2x2_ASAP7_75t_L XOR2x1_ASAP7_75t_L
swap _097932_ AND2x2_ASAP7_75t_L AND2x4_ASAP7_75t_L
swap _098071_ AO21x1_ASAP7_75t_SL AO21x2_ASAP7_75t_SL
swap _098072_ INVx1_ASAP7_75t_SL INVx2_ASAP7_75t_SL
swap _106276_ AND2x2_ASAP7_75t_SL AND2x4_ASAP7_75t_SL
swap _107549_ INVx2_ASAP7_75t_SL INVx3_ASAP7_75t_SL
swap _107580_ INVx2_ASAP7_75t_SL INVx3_ASAP7_75t_SL
swap _107822_ INVx3_ASAP7_75t_SL INVx4_ASAP7_75t_SL
swap _108113_ AO331x1_ASAP7_75t_L AO331x2_ASAP7_75t_L
swap _108124_ AND2x2_ASAP7_75t_SL AND2x4_ASAP7_75t_SL
swap _108160_ INVx6_ASAP7_75t_SL INVx8_ASAP7_75t_SL
swap _108517_ AO32x1_ASAP7_75t_L AO32x2_ASAP7_75t_L
swap _109203_ OR2x2_ASAP7_75t_SL OR2x4_ASAP7_75t_SL
swap _110512_ INVx4_ASAP7_75t_SL INVx5_ASAP7_75t_SL
swap _110696_ AO22x1_ASAP7_75t_L AO22x2_ASAP7_75t_L
swap _110772_ INVx1_ASAP7_75t_SL INVx2_ASAP7_75t_SL
swap _110773_ NOR2x1_ASAP7_75t_L NOR2x2_ASAP7_75t_L
swap _112472_ INVx1_ASAP7_75t_R INVx2_ASAP7_75t_R
swap _112694_ OR3x1_ASAP7_75t_L OR3x2_ASAP7_75t_L
swap _114243_ INVx1_ASAP7_75t_L INVx2_ASAP7_75t_L
swap _114246_ INVx1_ASAP7_75t_R INVx2_ASAP7_75t_R
swap _116551_ INVx1_ASAP7_75t_SL INVx2_ASAP7_75t_SL
swap _116856_ INVx1_ASAP7_75t_L INVx2_ASAP7_75t_L
swap _116940_ INVx1_ASAP7_75t_SL INVx2_ASAP7_75t_SL
swap _116964_ INVxp67_ASAP7_75t_SL INVx2_ASAP7_75t_SL
swap _117454_ INVx1_ASAP7_75t_L INVx2_ASAP7_75t_L
swap _119272_ AO21x1_ASAP7_75t_L AO21x2_ASAP7_75t_L
swap _125437_ AND2x2_ASAP7_75t_SL AND2x4_ASAP7_75t_SL
swap _126890_ INVx1_ASAP7_75t_SL INVx2_ASAP7_75t_SL
swap _126901_ INVx2_ASAP7_75t_R INVx3_ASAP7_75t_R
swap _126949_ AO221x1_ASAP7_75t_SL AO221x2_ASAP7_75t_SL
swap _126950_ INVx1_ASAP7_75t_SL INVx2_ASAP7_75t_SL
swap _126958_ AO21x1_ASAP7_75t_L AO21x2_ASAP7_75t_L
swap _126966_ OR3x1_ASAP7_75t_SL OR3x2_ASAP7_75t_SL
swap _129862_ AO21x1_ASAP7_75t_L AO21x2_ASAP7_75t_L
swap _133726_ INVx1_ASAP7_75t_SL INVx2_ASAP7_75t_SL
swap _133993_ AND3x1_ASAP7_75t_L AND3x2_ASAP7_75t_L
swap _134058_ INVx1_ASAP7_75t_SL INVx2_ASAP7_75t_SL
swap _134208_ NAND2x1_ASAP7_75t_SL NAND2x2_ASAP7_75t_SL
swap _134213_ AO21x1_ASAP7_75t_L AO21x2_ASAP7_75t_L
swap _134449_ AO21x1_ASAP7_75t_R AO21x2_ASAP7_75t_R
swap _134581_ INVx1_ASAP7_75t_L INVx2_ASAP7_75t_L
swap _134590_ AO21x1_ASAP7_75t_L AO21x2_ASAP7_75t_L
swap _134653_ AO331x1_ASAP7_75t_L AO331x2_ASAP7_75t_L
swap _138068_ AND3x1_ASAP7_75t_SL AND3x2_ASAP7_75t_SL
swap _138317_ NAND2x1_ASAP7_75t_R NAND2x2_ASAP7_75t_R
swap _138318_ AO32x1_ASAP7_75t_L AO32x2_ASAP7_75t_L
swap _138680_ OAI22x1_ASAP7_75t_SL OAI22xp33_ASAP7_75t_SL
swap _138727_ OA22x2_ASAP7_75t_R OA22x2_ASAP7_75t_SL
swap _140395_ OA331x1_ASAP7_75t_L OA331x2_ASAP7_75t_L
swap _140689_ AND3x1_ASAP7_75t_L AND3x2_ASAP7_75t_L
swap _141094_ XOR2x2_ASAP7_75t_R XOR2x1_ASAP7_75t_R
swap _141545_ AO21x1_ASAP7_75t_L AO21x2_ASAP7_75t_L
swap _141914_ XNOR2x2_ASAP7_75t_R XNOR2x1_ASAP7_75t_R
swap _141916_ XNOR2x2_ASAP7_75t_R XNOR2x1_ASAP7_75t_R
swap _141961_ INVx1_ASAP7_75t_SL INVx2_ASAP7_75t_SL
swap _142117_ AO21x1_ASAP7_75t_SL AO21x2_ASAP7_75t_SL
swap _142119_ AO21x1_ASAP7_75t_L AO21x2_ASAP7_75t_L
swap _142120_ INVx1_ASAP7_75t_R INVx2_ASAP7_75t_R
swap _145027_ INVx1_ASAP7_75t_SL INVx2_ASAP7_75t_SL
swap _145604_ INVx1_ASAP7_75t_L INVx2_ASAP7_75t_L
swap _145607_ AO21x1_ASAP7_75t_L AO21x2_ASAP7_75t_L
swap _145612_ NAND2x1_ASAP7_75t_SL NAND2x2_ASAP7_75t_SL
swap _146070_ AO21x1_ASAP7_75t_SL AO21x2_ASAP7_75t_SL
swap _146092_ AO331x1_ASAP7_75t_SL AO331x2_ASAP7_75t_SL
swap _146100_ AO21x1_ASAP7_75t_SL AO21x2_ASAP7_75t_SL
swap _146105_ AO21x1_ASAP7_75t_SL AO21x2_ASAP7_75t_SL
swap _146106_ INVx2_ASAP7_75t_SL INVx3_ASAP7_75t_SL
swap _146437_ XOR2x1_ASAP7_75t_R XOR2xp5_ASAP7_75t_R
swap _147562_ AO21x1_ASAP7_75t_SL AO21x2_ASAP7_75t_SL
swap _147570_ NAND2x1_ASAP7_75t_L NAND2x2_ASAP7_75t_L
swap _147571_ INVx1_ASAP7_75t_SL INVx2_ASAP7_75t_SL
swap _147572_ AO22x1_ASAP7_75t_L AO22x2_ASAP7_75t_L
swap _147802_ AO32x1_ASAP7_75t_SL AO32x2_ASAP7_75t_SL
swap _147807_ AO21x1_ASAP7_75t_L AO21x2_ASAP7_75t_L
swap _147870_ AO21x1_ASAP7_75t_L AO21x2_ASAP7_75t_L
swap _148505_ XNOR2x1_ASAP7_75t_L XNOR2x2_ASAP7_75t_L
swap {u_csr_bridge.acc_wdata\[13\]$_DFFE_PP_} SDFHx4_ASAP7_75t_L SDFHx4_ASAP7_75t_SL
swap {u_csr_bridge.acc_wdata\[26\]$_DFFE_PP_} SDFHx4_ASAP7_75t_L SDFHx4_ASAP7_75t_SL
swap {u_csr_bridge.reg_rdata\[5\]$_DFFE_PP_} SDFHx4_ASAP7_75t_L SDFHx4_ASAP7_75t_SL
swap rebuffer4778 INVx4_ASAP7_75t_SL INVx5_ASAP7_75t_SL
swap rebuffer10988 BUFx4_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL
swap clkbuf_leaf_6__016557_ BUFx16f_ASAP7_75t_L BUFx8_ASAP7_75t_L
swap rebuffer14441 INVx2_ASAP7_75t_SL INVx3_ASAP7_75t_SL
swap rebuffer14955 INVx4_ASAP7_75t_SL INVx2_ASAP7_75t_SL
swap rebuffer15912 INVx1_ASAP7_75t_SL INVx2_ASAP7_75t_SL
swap rebuffer15913 INVx5_ASAP7_75t_SL INVx8_ASAP7_75t_SL
swap rebuffer15915 INVx1_ASAP7_75t_SL INVx2_ASAP7_75t_SL
swap rebuffer15916 INVx1_ASAP7_75t_SL INVx2_ASAP7_75t_SL
swap rebuffer15917 INVx1_ASAP7_75t_SL INVx2_ASAP7_75t_SL
swap rebuffer15918 INVx1_ASAP7_75t_SL INVx2_ASAP7_75t_SL
swap rebuffer15919 INVx1_ASAP7_75t_SL INVx2_ASAP7_75t_SL
swap rebuffer15920 INVx1_ASAP7_75t_SL INVx2_ASAP7_75t_SL
swap rebuffer15922 INVx1_ASAP7_75t_SL INVx2_ASAP7_75t_SL
swap rebuffer19229 INVx5_ASAP7_75t_SL INVx4_ASAP7_75t_SL
swap remap20186 AO221x1_ASAP7_75t_SL AO221x2_ASAP7_75t_SL
swap rebuffer22280 INVx5_ASAP7_75t_SL INVx4_ASAP7_75t_SL
swap rebuffer23788 INVx8_ASAP7_75t_SL INVx11_ASAP7_75t_SL
swap rebuffer23793 INVx4_ASAP7_75t_SL INVx3_ASAP7_75t_SL
swap rebuffer23794 INVx6_ASAP7_75t_SL INVx5_ASAP7_75t_SL
swap remap23814 OR2x2_ASAP7_75t_SL OR2x4_ASAP7_75t_SL
swap remap29111 AO21x1_ASAP7_75t_SL AO21x2_ASAP7_75t_SL
