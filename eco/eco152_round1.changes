# eco152 round 1 on eco148's layout, written by eco/eco152_round1.tcl
swap _086143_ NAND2x1_ASAP7_75t_SL NAND2x2_ASAP7_75t_SL
swap _086188_ AND2x2_ASAP7_75t_SL AND2x4_ASAP7_75t_SL
swap _086882_ NOR2x1_ASAP7_75t_SL NOR2x2_ASAP7_75t_SL
swap _087254_ INVx2_ASAP7_75t_SL INVx3_ASAP7_75t_SL
swap _088198_ INVx2_ASAP7_75t_SL INVx3_ASAP7_75t_SL
swap _088208_ INVx1_ASAP7_75t_SL INVx2_ASAP7_75t_SL
swap _088219_ INVx2_ASAP7_75t_SL INVx3_ASAP7_75t_SL
swap _088220_ INVx2_ASAP7_75t_SL INVx3_ASAP7_75t_SL
swap _088224_ INVx4_ASAP7_75t_SL INVx5_ASAP7_75t_SL
swap _088346_ NOR2x1_ASAP7_75t_R NOR2xp67_ASAP7_75t_L
swap _088415_ INVx1_ASAP7_75t_SL INVx2_ASAP7_75t_SL
swap _088434_ INVx1_ASAP7_75t_SL INVx2_ASAP7_75t_SL
swap _089021_ INVx1_ASAP7_75t_SL INVx2_ASAP7_75t_SL
swap _089377_ INVx2_ASAP7_75t_SL INVx3_ASAP7_75t_SL
swap _089750_ INVx4_ASAP7_75t_SL INVx5_ASAP7_75t_SL
swap _089784_ INVx1_ASAP7_75t_SL INVx2_ASAP7_75t_SL
swap _089790_ INVx1_ASAP7_75t_SL INVx2_ASAP7_75t_SL
swap _090379_ XOR2x2_ASAP7_75t_R XOR2x1_ASAP7_75t_R
swap _090711_ INVx2_ASAP7_75t_SL INVx3_ASAP7_75t_SL
swap _090727_ INVx3_ASAP7_75t_SL INVx4_ASAP7_75t_SL
swap _091771_ INVx2_ASAP7_75t_SL INVx3_ASAP7_75t_SL
swap _091776_ AND2x2_ASAP7_75t_SL AND2x4_ASAP7_75t_SL
swap _091804_ OR2x4_ASAP7_75t_SL OR2x6_ASAP7_75t_SL
swap _091805_ INVx1_ASAP7_75t_SL INVx2_ASAP7_75t_SL
swap _092081_ INVx1_ASAP7_75t_SL INVx2_ASAP7_75t_SL
swap _092112_ INVx1_ASAP7_75t_SL INVx2_ASAP7_75t_SL
swap _092814_ AO22x1_ASAP7_75t_L AO22x2_ASAP7_75t_L
swap _093121_ XOR2x2_ASAP7_75t_SL XOR2x1_ASAP7_75t_SL
swap _093127_ AO221x1_ASAP7_75t_SL AO221x2_ASAP7_75t_SL
swap _093325_ INVx1_ASAP7_75t_SL INVx2_ASAP7_75t_SL
swap _093326_ INVx1_ASAP7_75t_SL INVx2_ASAP7_75t_SL
swap _093459_ INVx3_ASAP7_75t_SL INVx4_ASAP7_75t_SL
swap _093499_ INVx2_ASAP7_75t_SL INVx3_ASAP7_75t_SL
swap _093686_ NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_SL
swap _094050_ XNOR2x2_ASAP7_75t_SL XNOR2x1_ASAP7_75t_SL
swap _094051_ INVx3_ASAP7_75t_SL INVx4_ASAP7_75t_SL
swap _097261_ NOR2x1_ASAP7_75t_SL NOR2x2_ASAP7_75t_SL
swap _097377_ AND2x2_ASAP7_75t_SL AND2x4_ASAP7_75t_SL
swap _106280_ NOR2x1_ASAP7_75t_R NOR2xp67_ASAP7_75t_L
swap _106294_ AND2x4_ASAP7_75t_SL AND2x6_ASAP7_75t_SL
swap _106507_ XOR2x2_ASAP7_75t_R XOR2x2_ASAP7_75t_L
swap _106509_ NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_L
swap _106513_ NAND2xp67_ASAP7_75t_L NAND2xp67_ASAP7_75t_SL
swap _106515_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
swap _106528_ AO32x1_ASAP7_75t_R AO32x1_ASAP7_75t_L
swap _106529_ XNOR2x2_ASAP7_75t_R XNOR2x1_ASAP7_75t_R
swap _106549_ AO332x1_ASAP7_75t_L AO332x2_ASAP7_75t_L
swap _106599_ AO21x1_ASAP7_75t_L AO21x2_ASAP7_75t_L
swap _106708_ NOR2xp67_ASAP7_75t_L NOR2xp67_ASAP7_75t_SL
swap _106752_ INVx2_ASAP7_75t_SL INVx3_ASAP7_75t_SL
swap _106832_ INVx1_ASAP7_75t_SL INVx2_ASAP7_75t_SL
swap _106889_ INVx8_ASAP7_75t_SL INVx11_ASAP7_75t_SL
swap _106959_ OA332x1_ASAP7_75t_SL OA332x2_ASAP7_75t_SL
swap _106960_ INVx1_ASAP7_75t_SL INVx2_ASAP7_75t_SL
swap _107270_ INVx2_ASAP7_75t_SL INVx3_ASAP7_75t_SL
swap _107394_ OA331x1_ASAP7_75t_L OA331x2_ASAP7_75t_L
swap _107449_ INVx1_ASAP7_75t_L INVx2_ASAP7_75t_L
swap _107464_ XNOR2x2_ASAP7_75t_R XNOR2x1_ASAP7_75t_R
swap _107574_ INVx2_ASAP7_75t_L INVx3_ASAP7_75t_L
swap _107772_ OA222x2_ASAP7_75t_R OA222x2_ASAP7_75t_L
swap _107829_ INVx6_ASAP7_75t_SL INVx8_ASAP7_75t_SL
swap _107835_ AND2x4_ASAP7_75t_SL AND2x6_ASAP7_75t_SL
swap _107913_ XOR2x2_ASAP7_75t_L XOR2x1_ASAP7_75t_L
swap _107922_ AO21x1_ASAP7_75t_SL AO21x2_ASAP7_75t_SL
swap _108170_ OR2x4_ASAP7_75t_SL OR2x6_ASAP7_75t_SL
swap _109116_ INVx2_ASAP7_75t_SL INVx4_ASAP7_75t_SL
swap _109126_ INVx4_ASAP7_75t_SL INVx6_ASAP7_75t_SL
swap _109198_ INVx4_ASAP7_75t_SL INVx5_ASAP7_75t_SL
swap _109204_ INVx4_ASAP7_75t_SL INVx5_ASAP7_75t_SL
swap _109470_ INVx4_ASAP7_75t_SL INVx5_ASAP7_75t_SL
swap _109495_ OR2x2_ASAP7_75t_L OR2x2_ASAP7_75t_SL
swap _109507_ INVx2_ASAP7_75t_SL INVx4_ASAP7_75t_SL
swap _109517_ AND2x4_ASAP7_75t_SL AND2x6_ASAP7_75t_SL
swap _109518_ INVx3_ASAP7_75t_SL INVx4_ASAP7_75t_SL
swap _109575_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
swap _109619_ INVx1_ASAP7_75t_L INVx2_ASAP7_75t_L
swap _109691_ AO21x1_ASAP7_75t_SL AO21x2_ASAP7_75t_SL
swap _109961_ MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_SL
swap _110047_ AO21x1_ASAP7_75t_SL AO21x2_ASAP7_75t_SL
swap _110058_ AO21x1_ASAP7_75t_L AO21x2_ASAP7_75t_SL
swap _110281_ AO21x1_ASAP7_75t_L AO21x2_ASAP7_75t_L
swap _110322_ AND2x2_ASAP7_75t_SL AND2x4_ASAP7_75t_SL
swap _110485_ INVx1_ASAP7_75t_R INVx2_ASAP7_75t_R
swap _110554_ NAND2x1_ASAP7_75t_SL NAND2x2_ASAP7_75t_SL
swap _110569_ INVx1_ASAP7_75t_SL INVx2_ASAP7_75t_SL
swap _110588_ NAND2x1_ASAP7_75t_SL NAND2x2_ASAP7_75t_SL
swap _110597_ INVx1_ASAP7_75t_SL INVx2_ASAP7_75t_SL
swap _112719_ AO21x1_ASAP7_75t_SL AO21x2_ASAP7_75t_SL
swap _113385_ INVx1_ASAP7_75t_L INVx2_ASAP7_75t_L
swap _113705_ FAx1_ASAP7_75t_R FAx1_ASAP7_75t_L
swap _114705_ INVx1_ASAP7_75t_SL INVx2_ASAP7_75t_SL
swap _114951_ MAJx2_ASAP7_75t_R MAJx2_ASAP7_75t_L
swap _114995_ INVx1_ASAP7_75t_SL INVx2_ASAP7_75t_SL
swap _117606_ NOR2x1_ASAP7_75t_L NOR2x2_ASAP7_75t_L
swap _117771_ INVx1_ASAP7_75t_SL INVx2_ASAP7_75t_SL
swap _119963_ INVx4_ASAP7_75t_SL INVx5_ASAP7_75t_SL
swap _126287_ INVx1_ASAP7_75t_SL INVx2_ASAP7_75t_SL
swap _126288_ AO221x1_ASAP7_75t_L AO221x2_ASAP7_75t_L
swap _126289_ INVx1_ASAP7_75t_L INVx2_ASAP7_75t_L
swap _126321_ INVx1_ASAP7_75t_SL INVx2_ASAP7_75t_SL
swap _126327_ OR4x1_ASAP7_75t_L OR4x1_ASAP7_75t_SL
swap _126367_ OA211x2_ASAP7_75t_R OA211x2_ASAP7_75t_L
swap _126439_ INVx1_ASAP7_75t_SL INVx2_ASAP7_75t_SL
swap _126442_ INVx1_ASAP7_75t_SL INVx2_ASAP7_75t_SL
swap _126461_ AND2x2_ASAP7_75t_L AND2x4_ASAP7_75t_L
swap _126508_ AND3x1_ASAP7_75t_L AND3x2_ASAP7_75t_L
swap _126595_ AO21x1_ASAP7_75t_R AO21x2_ASAP7_75t_R
swap _126597_ XOR2x2_ASAP7_75t_R XOR2x1_ASAP7_75t_R
swap _126814_ INVx1_ASAP7_75t_SL INVx2_ASAP7_75t_SL
swap _126855_ AO32x1_ASAP7_75t_L AO32x1_ASAP7_75t_SL
swap _126863_ INVx1_ASAP7_75t_SL INVx2_ASAP7_75t_SL
swap _126901_ INVx1_ASAP7_75t_R INVx2_ASAP7_75t_R
swap _126922_ AO21x1_ASAP7_75t_L AO21x2_ASAP7_75t_L
swap _126924_ AND2x2_ASAP7_75t_L AND2x4_ASAP7_75t_L
swap _126925_ INVx1_ASAP7_75t_SL INVx2_ASAP7_75t_SL
swap _126967_ AND2x2_ASAP7_75t_SL AND2x4_ASAP7_75t_SL
swap _127004_ OA21x2_ASAP7_75t_R OA21x2_ASAP7_75t_L
swap _127028_ AND3x1_ASAP7_75t_R AND3x1_ASAP7_75t_L
swap _127865_ AOI21x1_ASAP7_75t_L AOI21x1_ASAP7_75t_SL
swap _127963_ AO21x1_ASAP7_75t_R AO21x1_ASAP7_75t_L
swap _128260_ AO32x1_ASAP7_75t_R AO32x2_ASAP7_75t_R
swap _128279_ NOR2xp67_ASAP7_75t_L NOR2xp67_ASAP7_75t_SL
swap _129718_ AND2x2_ASAP7_75t_R AND2x4_ASAP7_75t_R
swap _130246_ NAND2x1_ASAP7_75t_R NAND2xp67_ASAP7_75t_L
swap _130464_ INVx1_ASAP7_75t_SL INVx2_ASAP7_75t_SL
swap _131133_ NOR2x1_ASAP7_75t_R NOR2xp67_ASAP7_75t_L
swap _131149_ AO221x1_ASAP7_75t_L AO221x2_ASAP7_75t_L
swap _131163_ AO21x1_ASAP7_75t_L AO21x2_ASAP7_75t_L
swap _131171_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
swap _131197_ AO32x1_ASAP7_75t_L AO32x1_ASAP7_75t_SL
swap _131342_ OA331x1_ASAP7_75t_R OA331x1_ASAP7_75t_L
swap _131350_ NAND2x1_ASAP7_75t_L NAND2x2_ASAP7_75t_L
swap _131378_ INVx1_ASAP7_75t_SL INVx2_ASAP7_75t_SL
swap _131388_ INVx1_ASAP7_75t_SL INVx2_ASAP7_75t_SL
swap _131426_ INVx1_ASAP7_75t_SL INVx2_ASAP7_75t_SL
swap _131448_ INVx1_ASAP7_75t_L INVx2_ASAP7_75t_L
swap _131471_ AO21x1_ASAP7_75t_L AO21x2_ASAP7_75t_L
swap _131489_ AO32x1_ASAP7_75t_L AO32x2_ASAP7_75t_L
swap _131491_ AO21x1_ASAP7_75t_R AO21x1_ASAP7_75t_L
swap _131513_ OA21x2_ASAP7_75t_L OA21x2_ASAP7_75t_SL
swap _131514_ INVx1_ASAP7_75t_SL INVx2_ASAP7_75t_SL
swap _131679_ NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_SL
swap _131713_ NAND2x1_ASAP7_75t_SL NAND2x2_ASAP7_75t_SL
swap _131756_ AO332x1_ASAP7_75t_L AO332x2_ASAP7_75t_L
swap _131813_ INVx1_ASAP7_75t_SL INVx2_ASAP7_75t_SL
swap _131817_ OR2x2_ASAP7_75t_L OR2x2_ASAP7_75t_SL
swap _131845_ AND2x2_ASAP7_75t_L AND2x4_ASAP7_75t_L
swap _131869_ AO21x1_ASAP7_75t_L AO21x2_ASAP7_75t_L
swap _131914_ AO21x1_ASAP7_75t_SL AO21x2_ASAP7_75t_SL
swap _132216_ INVx1_ASAP7_75t_SL INVx2_ASAP7_75t_SL
swap _132306_ NAND2x1_ASAP7_75t_SL NAND2x2_ASAP7_75t_SL
swap _132325_ NAND2x1_ASAP7_75t_SL NAND2x2_ASAP7_75t_SL
swap _132840_ AO221x1_ASAP7_75t_SL AO221x2_ASAP7_75t_SL
swap _132841_ INVx4_ASAP7_75t_SL INVx5_ASAP7_75t_SL
swap _132900_ OA331x1_ASAP7_75t_R OA331x2_ASAP7_75t_R
swap _132934_ OA331x1_ASAP7_75t_R OA331x1_ASAP7_75t_L
swap _133571_ INVx1_ASAP7_75t_L INVx2_ASAP7_75t_L
swap _133911_ NOR2x1_ASAP7_75t_SL NOR2x2_ASAP7_75t_SL
swap _134106_ OA331x1_ASAP7_75t_L OA331x2_ASAP7_75t_L
swap _134110_ INVx1_ASAP7_75t_L INVx2_ASAP7_75t_L
swap _134274_ AND2x2_ASAP7_75t_SL AND2x4_ASAP7_75t_SL
swap _134285_ AO331x1_ASAP7_75t_L AO331x2_ASAP7_75t_L
swap _134289_ AO21x1_ASAP7_75t_L AO21x2_ASAP7_75t_L
swap _134290_ INVx1_ASAP7_75t_R INVx2_ASAP7_75t_R
swap _134435_ NOR2x1_ASAP7_75t_R NOR2xp67_ASAP7_75t_SL
swap _134465_ AO221x1_ASAP7_75t_L AO221x1_ASAP7_75t_SL
swap _134647_ AO21x1_ASAP7_75t_L AO21x2_ASAP7_75t_L
swap _134710_ OAI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_L
swap _134711_ AO21x1_ASAP7_75t_L AO21x2_ASAP7_75t_L
swap _134716_ AO21x1_ASAP7_75t_L AO21x2_ASAP7_75t_L
swap _134744_ AO21x1_ASAP7_75t_L AO21x2_ASAP7_75t_L
swap _135557_ OA331x1_ASAP7_75t_SL OA331x2_ASAP7_75t_SL
swap _135568_ NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_SL
swap _135597_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
swap _135685_ INVx1_ASAP7_75t_SL INVx2_ASAP7_75t_SL
swap _135699_ NOR2x1_ASAP7_75t_SL NOR2x2_ASAP7_75t_SL
swap _135719_ AND2x2_ASAP7_75t_L AND2x4_ASAP7_75t_L
swap _135754_ AND2x2_ASAP7_75t_SL AND2x4_ASAP7_75t_SL
swap _137679_ AO221x1_ASAP7_75t_SL AO221x2_ASAP7_75t_SL
swap _137687_ AO21x1_ASAP7_75t_L AO21x2_ASAP7_75t_L
swap _138467_ AOI211x1_ASAP7_75t_L AOI211x1_ASAP7_75t_SL
swap _138468_ INVx1_ASAP7_75t_SL INVx2_ASAP7_75t_SL
swap _138477_ AO221x1_ASAP7_75t_L AO221x2_ASAP7_75t_L
swap _138480_ AO21x1_ASAP7_75t_SL AO21x2_ASAP7_75t_SL
swap _138482_ XNOR2x2_ASAP7_75t_SL XNOR2x1_ASAP7_75t_SL
swap _138498_ XOR2x1_ASAP7_75t_R XOR2x1_ASAP7_75t_L
swap _138499_ AO21x1_ASAP7_75t_L AO21x2_ASAP7_75t_L
swap _138705_ XOR2x2_ASAP7_75t_SL XOR2x1_ASAP7_75t_SL
swap _138771_ AO221x1_ASAP7_75t_L AO221x2_ASAP7_75t_L
swap _138796_ OA331x1_ASAP7_75t_SL OA331x2_ASAP7_75t_SL
swap _138845_ OA331x1_ASAP7_75t_R OA331x1_ASAP7_75t_L
swap _138848_ INVx1_ASAP7_75t_L INVx2_ASAP7_75t_L
swap _138850_ INVx1_ASAP7_75t_SL INVx2_ASAP7_75t_SL
swap _138860_ INVx1_ASAP7_75t_SL INVx2_ASAP7_75t_SL
swap _138872_ INVx1_ASAP7_75t_SL INVx2_ASAP7_75t_SL
swap _138925_ MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_SL
swap _139770_ INVx1_ASAP7_75t_SL INVx2_ASAP7_75t_SL
swap _139918_ XOR2x2_ASAP7_75t_R XOR2x1_ASAP7_75t_R
swap _139950_ INVx1_ASAP7_75t_SL INVx2_ASAP7_75t_SL
swap _140064_ OA331x1_ASAP7_75t_L OA331x2_ASAP7_75t_L
swap _140112_ AO21x1_ASAP7_75t_SL AO21x2_ASAP7_75t_SL
swap _140166_ AO21x1_ASAP7_75t_L AO21x2_ASAP7_75t_L
swap _140202_ AO21x1_ASAP7_75t_R AO21x1_ASAP7_75t_L
swap _140321_ AND2x2_ASAP7_75t_R AND2x2_ASAP7_75t_L
swap _140339_ AO21x1_ASAP7_75t_L AO21x2_ASAP7_75t_L
swap _140341_ AND2x2_ASAP7_75t_L AND2x4_ASAP7_75t_L
swap _140359_ AO21x1_ASAP7_75t_L AO21x2_ASAP7_75t_L
swap _140366_ AO21x1_ASAP7_75t_L AO21x2_ASAP7_75t_L
swap _140375_ AO21x1_ASAP7_75t_L AO21x2_ASAP7_75t_L
swap _140431_ OAI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_SL
swap _140438_ AO21x1_ASAP7_75t_R AO21x2_ASAP7_75t_R
swap _140706_ AO21x1_ASAP7_75t_L AO21x2_ASAP7_75t_L
swap _140734_ OA331x1_ASAP7_75t_L OA331x2_ASAP7_75t_L
swap _140741_ NOR2x1_ASAP7_75t_SL NOR2x2_ASAP7_75t_SL
swap _140742_ NOR2x1_ASAP7_75t_L NOR2x2_ASAP7_75t_L
swap _140744_ AO22x1_ASAP7_75t_L AO22x2_ASAP7_75t_L
swap _140829_ OR3x1_ASAP7_75t_L OR3x2_ASAP7_75t_L
swap _140945_ AND2x2_ASAP7_75t_L AND2x4_ASAP7_75t_L
swap _140963_ NAND2x1_ASAP7_75t_L NAND2xp67_ASAP7_75t_SL
swap _141189_ INVx1_ASAP7_75t_SL INVx2_ASAP7_75t_SL
swap _141228_ NOR2x1_ASAP7_75t_SL NOR2x2_ASAP7_75t_SL
swap _141230_ INVx1_ASAP7_75t_SL INVx2_ASAP7_75t_SL
swap _141255_ AO21x1_ASAP7_75t_L AO21x2_ASAP7_75t_SL
swap _141336_ AND2x2_ASAP7_75t_L AND2x4_ASAP7_75t_L
swap _141337_ INVx1_ASAP7_75t_L INVx2_ASAP7_75t_L
swap _141356_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL
swap _141383_ AOI21x1_ASAP7_75t_R AOI21x1_ASAP7_75t_L
swap _141410_ AO21x1_ASAP7_75t_L AO21x2_ASAP7_75t_L
swap _141423_ NAND2x1_ASAP7_75t_L NAND2x2_ASAP7_75t_L
swap _141445_ INVx1_ASAP7_75t_R INVxp33_ASAP7_75t_SL
swap _141516_ AND2x2_ASAP7_75t_R AND2x2_ASAP7_75t_L
swap _141579_ AND2x2_ASAP7_75t_L AND2x4_ASAP7_75t_L
swap _141580_ AO21x1_ASAP7_75t_L AO21x2_ASAP7_75t_L
swap _141590_ XNOR2x1_ASAP7_75t_R XNOR2x1_ASAP7_75t_L
swap _141597_ AO221x1_ASAP7_75t_SL AO221x2_ASAP7_75t_SL
swap _141603_ OA21x2_ASAP7_75t_L OA21x2_ASAP7_75t_SL
swap _141606_ NAND2x1_ASAP7_75t_SL NAND2x2_ASAP7_75t_SL
swap _142046_ AO21x1_ASAP7_75t_L AO21x2_ASAP7_75t_L
swap _142084_ AO21x1_ASAP7_75t_L AO21x2_ASAP7_75t_L
swap _142086_ AO21x1_ASAP7_75t_L AO21x2_ASAP7_75t_L
swap _142096_ INVx1_ASAP7_75t_L INVx2_ASAP7_75t_L
swap _142218_ AO32x1_ASAP7_75t_SL AO32x2_ASAP7_75t_SL
swap _142227_ AO21x1_ASAP7_75t_L AO21x2_ASAP7_75t_L
swap _142234_ AO22x1_ASAP7_75t_L AO22x2_ASAP7_75t_L
swap _142236_ XOR2x1_ASAP7_75t_R XOR2x1_ASAP7_75t_L
swap _142240_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
swap _142241_ AO22x1_ASAP7_75t_R AO22x2_ASAP7_75t_R
swap _142242_ AO332x1_ASAP7_75t_L AO332x2_ASAP7_75t_L
swap _142294_ NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_L
swap _142301_ OAI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_L
swap _142312_ AO21x1_ASAP7_75t_SL AO21x2_ASAP7_75t_SL
swap _142316_ AO21x1_ASAP7_75t_L AO21x2_ASAP7_75t_L
swap _142328_ AO21x1_ASAP7_75t_L AO21x2_ASAP7_75t_L
swap _142329_ INVx1_ASAP7_75t_SL INVx2_ASAP7_75t_SL
swap _142342_ AO32x1_ASAP7_75t_L AO32x2_ASAP7_75t_L
swap _142363_ AO21x1_ASAP7_75t_SL AO21x2_ASAP7_75t_SL
swap _145224_ INVx1_ASAP7_75t_SL INVx2_ASAP7_75t_SL
swap _145275_ NAND2x1_ASAP7_75t_SL NAND2x2_ASAP7_75t_SL
swap _145349_ XNOR2x1_ASAP7_75t_R XNOR2x1_ASAP7_75t_L
swap _145378_ AO21x1_ASAP7_75t_R AO21x2_ASAP7_75t_R
swap _145447_ AO221x1_ASAP7_75t_L AO221x2_ASAP7_75t_SL
swap _145449_ AO21x1_ASAP7_75t_L AO21x2_ASAP7_75t_L
swap _145694_ OA21x2_ASAP7_75t_L OA21x2_ASAP7_75t_SL
swap _145781_ INVx1_ASAP7_75t_SL INVx2_ASAP7_75t_SL
swap _145796_ OR3x1_ASAP7_75t_L OR3x1_ASAP7_75t_SL
swap _145808_ OA21x2_ASAP7_75t_R OA21x2_ASAP7_75t_L
swap _146046_ XOR2x1_ASAP7_75t_R XOR2x1_ASAP7_75t_L
swap _146140_ OA331x1_ASAP7_75t_SL OA331x2_ASAP7_75t_SL
swap _146251_ INVx1_ASAP7_75t_SL INVx2_ASAP7_75t_SL
swap _146257_ AO21x1_ASAP7_75t_L AO21x2_ASAP7_75t_L
swap _146258_ XOR2x1_ASAP7_75t_R XOR2x1_ASAP7_75t_L
swap _147279_ AND2x2_ASAP7_75t_SL AND2x4_ASAP7_75t_SL
swap _147297_ AO21x1_ASAP7_75t_L AO21x2_ASAP7_75t_L
swap _147325_ AND2x2_ASAP7_75t_L AND2x4_ASAP7_75t_L
swap _147620_ AND2x2_ASAP7_75t_L AND2x4_ASAP7_75t_L
swap _147624_ AO21x1_ASAP7_75t_L AO21x2_ASAP7_75t_L
swap _147687_ AO21x1_ASAP7_75t_L AO21x2_ASAP7_75t_SL
swap _147826_ NAND2x1_ASAP7_75t_L NAND2x2_ASAP7_75t_L
swap _147872_ AO221x1_ASAP7_75t_L AO221x2_ASAP7_75t_L
swap _147916_ AO21x1_ASAP7_75t_L AO21x2_ASAP7_75t_L
swap _147917_ XOR2x1_ASAP7_75t_R XOR2x1_ASAP7_75t_L
swap _147924_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL
swap _147949_ AO22x1_ASAP7_75t_L AO22x2_ASAP7_75t_L
swap _147950_ INVx1_ASAP7_75t_L INVx2_ASAP7_75t_L
swap _147952_ AO21x1_ASAP7_75t_L AO21x2_ASAP7_75t_L
swap _147978_ AO21x1_ASAP7_75t_SL AO21x2_ASAP7_75t_SL
swap _147979_ XNOR2x2_ASAP7_75t_SL XNOR2x1_ASAP7_75t_SL
swap _148222_ INVx1_ASAP7_75t_SL INVx2_ASAP7_75t_SL
swap _148239_ INVx1_ASAP7_75t_SL INVx2_ASAP7_75t_SL
swap _148240_ AO21x1_ASAP7_75t_L AO21x2_ASAP7_75t_L
swap _148244_ AO21x1_ASAP7_75t_L AO21x2_ASAP7_75t_L
swap _148264_ INVx1_ASAP7_75t_SL INVx2_ASAP7_75t_SL
swap _148373_ AO221x1_ASAP7_75t_SL AO221x2_ASAP7_75t_SL
swap _148460_ MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_SL
swap _148559_ AO22x1_ASAP7_75t_L AO22x2_ASAP7_75t_L
swap _148562_ AO21x1_ASAP7_75t_L AO21x2_ASAP7_75t_L
swap _148607_ NOR2x1_ASAP7_75t_L NOR2x2_ASAP7_75t_L
swap {u_csr_bridge.acc_addr\[0\]$_DFFE_PP_} SDFHx1_ASAP7_75t_SL SDFHx4_ASAP7_75t_SL
swap {u_csr_bridge.acc_wdata\[10\]$_DFFE_PP_} SDFHx4_ASAP7_75t_L SDFHx4_ASAP7_75t_SL
swap {u_csr_bridge.acc_wdata\[14\]$_DFFE_PP_} SDFHx4_ASAP7_75t_R SDFHx4_ASAP7_75t_SL
swap {u_csr_bridge.acc_wdata\[17\]$_DFFE_PP_} SDFHx4_ASAP7_75t_R SDFHx4_ASAP7_75t_SL
swap {u_csr_bridge.acc_wdata\[19\]$_DFFE_PP_} SDFHx4_ASAP7_75t_L SDFHx4_ASAP7_75t_SL
swap {u_csr_bridge.acc_wdata\[1\]$_DFFE_PP_} SDFHx4_ASAP7_75t_R SDFHx4_ASAP7_75t_SL
swap {u_csr_bridge.acc_wdata\[28\]$_DFFE_PP_} SDFHx3_ASAP7_75t_L SDFHx4_ASAP7_75t_SL
swap {u_csr_bridge.acc_wdata\[29\]$_DFFE_PP_} SDFHx3_ASAP7_75t_SL SDFHx4_ASAP7_75t_SL
swap {u_csr_bridge.acc_wdata\[2\]$_DFFE_PP_} SDFHx1_ASAP7_75t_SL SDFHx4_ASAP7_75t_SL
swap {u_csr_bridge.acc_wdata\[30\]$_DFFE_PP_} SDFHx3_ASAP7_75t_SL SDFHx4_ASAP7_75t_SL
swap {u_csr_bridge.acc_wdata\[9\]$_DFFE_PP_} SDFHx2_ASAP7_75t_SL SDFHx4_ASAP7_75t_SL
swap {u_csr_bridge.ack_q$_SDFFE_PP0P_} SDFHx4_ASAP7_75t_L SDFHx4_ASAP7_75t_SL
swap {u_csr_bridge.reg_rdata\[10\]$_DFFE_PP_} SDFHx3_ASAP7_75t_SL SDFHx4_ASAP7_75t_SL
swap {u_csr_bridge.reg_rdata\[11\]$_DFFE_PP_} SDFHx3_ASAP7_75t_SL SDFHx4_ASAP7_75t_SL
swap {u_csr_bridge.reg_rdata\[12\]$_DFFE_PP_} SDFHx3_ASAP7_75t_SL SDFHx4_ASAP7_75t_SL
swap {u_csr_bridge.reg_rdata\[13\]$_DFFE_PP_} SDFHx3_ASAP7_75t_SL SDFHx4_ASAP7_75t_SL
swap {u_csr_bridge.reg_rdata\[14\]$_DFFE_PP_} SDFHx3_ASAP7_75t_SL SDFHx4_ASAP7_75t_SL
swap {u_csr_bridge.reg_rdata\[15\]$_DFFE_PP_} SDFHx1_ASAP7_75t_SL SDFHx4_ASAP7_75t_SL
swap {u_csr_bridge.reg_rdata\[16\]$_DFFE_PP_} SDFHx2_ASAP7_75t_SL SDFHx4_ASAP7_75t_SL
swap {u_csr_bridge.reg_rdata\[17\]$_DFFE_PP_} SDFHx3_ASAP7_75t_SL SDFHx4_ASAP7_75t_SL
swap {u_csr_bridge.reg_rdata\[18\]$_DFFE_PP_} SDFHx4_ASAP7_75t_L SDFHx4_ASAP7_75t_SL
swap {u_csr_bridge.reg_rdata\[19\]$_DFFE_PP_} SDFHx4_ASAP7_75t_L SDFHx4_ASAP7_75t_SL
swap {u_csr_bridge.reg_rdata\[1\]$_DFFE_PP_} SDFHx4_ASAP7_75t_L SDFHx4_ASAP7_75t_SL
swap {u_csr_bridge.reg_rdata\[22\]$_DFFE_PP_} SDFHx3_ASAP7_75t_SL SDFHx4_ASAP7_75t_SL
swap {u_csr_bridge.reg_rdata\[23\]$_DFFE_PP_} SDFHx4_ASAP7_75t_L SDFHx4_ASAP7_75t_SL
swap {u_csr_bridge.reg_rdata\[25\]$_DFFE_PP_} SDFHx1_ASAP7_75t_SL SDFHx4_ASAP7_75t_SL
swap {u_csr_bridge.reg_rdata\[26\]$_DFFE_PP_} SDFHx4_ASAP7_75t_L SDFHx4_ASAP7_75t_SL
swap {u_csr_bridge.reg_rdata\[28\]$_DFFE_PP_} SDFHx3_ASAP7_75t_SL SDFHx4_ASAP7_75t_SL
swap {u_csr_bridge.reg_rdata\[29\]$_DFFE_PP_} SDFHx3_ASAP7_75t_SL SDFHx4_ASAP7_75t_SL
swap {u_csr_bridge.reg_rdata\[2\]$_DFFE_PP_} SDFHx2_ASAP7_75t_SL SDFHx4_ASAP7_75t_SL
swap {u_csr_bridge.reg_rdata\[30\]$_DFFE_PP_} SDFHx4_ASAP7_75t_L SDFHx4_ASAP7_75t_SL
swap {u_csr_bridge.reg_rdata\[8\]$_DFFE_PP_} SDFHx3_ASAP7_75t_SL SDFHx4_ASAP7_75t_SL
swap {u_csr_bridge.request$_SDFFE_PP0P_} SDFHx4_ASAP7_75t_R SDFHx4_ASAP7_75t_SL
swap {u_csr_bridge.request_in$_SDFF_PP0_} SDFHx4_ASAP7_75t_R SDFHx4_ASAP7_75t_SL
swap rebuffer5023 INVx1_ASAP7_75t_SL INVx2_ASAP7_75t_SL
swap rebuffer5073 BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL
swap rebuffer5085 INVx2_ASAP7_75t_SL INVx3_ASAP7_75t_SL
swap rebuffer5769 BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L
swap rebuffer7571 INVx8_ASAP7_75t_SL INVx11_ASAP7_75t_SL
swap rebuffer7572 INVx2_ASAP7_75t_SL INVx3_ASAP7_75t_SL
swap rebuffer8285 INVx2_ASAP7_75t_SL INVx3_ASAP7_75t_SL
swap rebuffer8308 BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L
swap rebuffer8339 INVx1_ASAP7_75t_SL INVx2_ASAP7_75t_SL
swap rebuffer8347 INVx1_ASAP7_75t_SL INVx2_ASAP7_75t_SL
swap rebuffer8364 INVx2_ASAP7_75t_SL INVx4_ASAP7_75t_SL
swap rebuffer8442 INVx2_ASAP7_75t_SL INVx3_ASAP7_75t_SL
swap rebuffer8465 INVx1_ASAP7_75t_SL INVx2_ASAP7_75t_SL
swap rebuffer8530 INVx2_ASAP7_75t_SL INVx3_ASAP7_75t_SL
swap rebuffer8857 INVx1_ASAP7_75t_L INVxp67_ASAP7_75t_SL
swap rebuffer10953 INVx1_ASAP7_75t_SL INVx3_ASAP7_75t_SL
swap rebuffer10956 INVx2_ASAP7_75t_SL INVx3_ASAP7_75t_SL
swap rebuffer10967 INVx2_ASAP7_75t_SL INVx3_ASAP7_75t_SL
swap rebuffer11586 INVx1_ASAP7_75t_SL INVx2_ASAP7_75t_SL
swap clkbuf_leaf_7__016557_ BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L
swap clkbuf_leaf_14__016557_ BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L
swap clkbuf_leaf_3__016553_ BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L
swap clkbuf_leaf_14__016551_ BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L
swap clkbuf_leaf_50__016551_ BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L
swap clkbuf_leaf_116__016551_ BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L
swap clkbuf_leaf_155__016551_ BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L
swap clkbuf_leaf_162__016551_ BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L
swap rebuffer14062 INVx4_ASAP7_75t_SL INVx6_ASAP7_75t_SL
swap rebuffer14502 INVx3_ASAP7_75t_SL INVx4_ASAP7_75t_SL
swap rebuffer14551 INVx1_ASAP7_75t_SL INVx2_ASAP7_75t_SL
swap rebuffer14993 BUFx5_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL
swap rebuffer14999 INVx8_ASAP7_75t_SL INVx11_ASAP7_75t_SL
swap remap15024 OR2x4_ASAP7_75t_R OR2x6_ASAP7_75t_R
swap remap15028 XNOR2x2_ASAP7_75t_SL XNOR2x1_ASAP7_75t_SL
swap remap15169 AO221x1_ASAP7_75t_SL AO221x2_ASAP7_75t_SL
swap remap15223 AO221x1_ASAP7_75t_SL AO221x2_ASAP7_75t_SL
swap rebuffer15294 BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L
swap rebuffer15449 INVx4_ASAP7_75t_SL INVx5_ASAP7_75t_SL
swap remap20139 OR2x2_ASAP7_75t_SL OR2x4_ASAP7_75t_SL
swap remap20141 AND2x2_ASAP7_75t_SL AND2x4_ASAP7_75t_SL
swap remap20143 AO221x1_ASAP7_75t_SL AO221x2_ASAP7_75t_SL
swap remap20145 NOR2x1_ASAP7_75t_SL NOR2x2_ASAP7_75t_SL
swap remap20147 OR2x2_ASAP7_75t_SL OR2x4_ASAP7_75t_SL
swap rebuffer20486 BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL
swap rebuffer20677 INVx2_ASAP7_75t_SL INVx3_ASAP7_75t_SL
swap rebuffer23795 INVx5_ASAP7_75t_SL INVx6_ASAP7_75t_SL
swap rebuffer23797 INVx2_ASAP7_75t_SL INVx3_ASAP7_75t_SL
swap rebuffer23801 INVx1_ASAP7_75t_SL INVx2_ASAP7_75t_SL
swap rebuffer23804 INVx3_ASAP7_75t_SL INVx4_ASAP7_75t_SL
swap rebuffer23805 INVx1_ASAP7_75t_SL INVx2_ASAP7_75t_SL
swap remap23812 AND2x2_ASAP7_75t_SL AND2x4_ASAP7_75t_SL
swap remap23819 OR2x2_ASAP7_75t_SL OR2x4_ASAP7_75t_SL
swap remap23876 AO22x1_ASAP7_75t_SL AO22x2_ASAP7_75t_SL
swap rebuffer28905 INVx2_ASAP7_75t_L INVx4_ASAP7_75t_L
swap remap28996 NOR2x1_ASAP7_75t_R NOR2x2_ASAP7_75t_R
swap remap28997 INVx1_ASAP7_75t_L INVx2_ASAP7_75t_L
swap remap29002 OR2x2_ASAP7_75t_SL OR2x4_ASAP7_75t_SL
swap remap29007 OR2x2_ASAP7_75t_SL OR2x4_ASAP7_75t_SL
swap remap29022 OR2x2_ASAP7_75t_SL OR2x4_ASAP7_75t_SL
swap remap29030 AND2x2_ASAP7_75t_SL AND2x4_ASAP7_75t_SL
swap remap29086 OR2x2_ASAP7_75t_SL OR2x4_ASAP7_75t_SL
swap rebuffer29177 INVx1_ASAP7_75t_SL INVx2_ASAP7_75t_SL
