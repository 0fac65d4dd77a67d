# eco148 round 1 on the routed base, written by eco/eco148_round1.tcl
swap _088301_ INVx1_ASAP7_75t_L INVxp33_ASAP7_75t_SL
swap _088307_ NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_SL
swap _088341_ OA332x1_ASAP7_75t_L OA332x1_ASAP7_75t_SL
swap _088346_ NOR2x1_ASAP7_75t_R NOR2xp67_ASAP7_75t_L
swap _088736_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
swap _091453_ NAND2x1_ASAP7_75t_R NAND2xp67_ASAP7_75t_L
swap _093574_ INVx1_ASAP7_75t_L INVxp33_ASAP7_75t_R
swap _094952_ NAND2x1_ASAP7_75t_R NAND2xp67_ASAP7_75t_L
swap _096587_ NAND2x1_ASAP7_75t_L NAND2xp67_ASAP7_75t_R
swap _106353_ AO32x1_ASAP7_75t_L AO32x1_ASAP7_75t_SL
swap _106496_ OR2x2_ASAP7_75t_R OR2x2_ASAP7_75t_L
swap _106509_ NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_L
swap _106513_ NAND2xp67_ASAP7_75t_L NAND2xp67_ASAP7_75t_SL
swap _106707_ FAx1_ASAP7_75t_L FAx1_ASAP7_75t_SL
swap _106708_ NOR2xp67_ASAP7_75t_L NOR2xp67_ASAP7_75t_SL
swap _107363_ AO32x1_ASAP7_75t_L AO32x1_ASAP7_75t_SL
swap _107371_ AO32x1_ASAP7_75t_L AO32x1_ASAP7_75t_SL
swap _107381_ INVx1_ASAP7_75t_L INVxp67_ASAP7_75t_SL
swap _107394_ OA331x1_ASAP7_75t_L OA331x1_ASAP7_75t_SL
swap _107432_ NAND2x1_ASAP7_75t_R NAND2xp67_ASAP7_75t_L
swap _107708_ INVx6_ASAP7_75t_SL INVx6_ASAP7_75t_L
swap _107772_ OA222x2_ASAP7_75t_R OA222x2_ASAP7_75t_L
swap _108131_ INVx1_ASAP7_75t_SL INVxp33_ASAP7_75t_R
swap _108166_ INVx1_ASAP7_75t_SL INVxp67_ASAP7_75t_R
swap _109194_ INVx2_ASAP7_75t_SL INVx2_ASAP7_75t_L
swap _109195_ AND2x4_ASAP7_75t_SL AND2x4_ASAP7_75t_L
swap _109495_ OR2x2_ASAP7_75t_L OR2x2_ASAP7_75t_SL
swap _109575_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
swap _109703_ OR2x6_ASAP7_75t_L OR2x6_ASAP7_75t_SL
swap _109883_ AO21x1_ASAP7_75t_R AO21x1_ASAP7_75t_L
swap _109884_ NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_SL
swap _109903_ NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_SL
swap _109961_ MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_SL
swap _110040_ OR2x2_ASAP7_75t_L OR2x2_ASAP7_75t_SL
swap _110075_ OAI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_SL
swap _110261_ INVx1_ASAP7_75t_SL INVxp67_ASAP7_75t_R
swap _110262_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
swap _110263_ NOR2x1_ASAP7_75t_R NOR2xp67_ASAP7_75t_L
swap _114525_ AO222x2_ASAP7_75t_L AO222x2_ASAP7_75t_SL
swap _114561_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL
swap _114951_ MAJx2_ASAP7_75t_R MAJx2_ASAP7_75t_L
swap _117917_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
swap _117931_ FAx1_ASAP7_75t_SL FAx1_ASAP7_75t_L
swap _118055_ AO331x1_ASAP7_75t_L AO331x1_ASAP7_75t_SL
swap _118066_ NAND2x1_ASAP7_75t_L NAND2xp67_ASAP7_75t_SL
swap _126070_ INVx1_ASAP7_75t_R INVxp67_ASAP7_75t_SL
swap _126138_ FAx1_ASAP7_75t_L FAx1_ASAP7_75t_SL
swap _126221_ AND3x1_ASAP7_75t_R AND3x1_ASAP7_75t_L
swap _126271_ MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_SL
swap _126289_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
swap _126307_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
swap _126324_ OR2x2_ASAP7_75t_L OR2x2_ASAP7_75t_SL
swap _126332_ AO32x1_ASAP7_75t_L AO32x1_ASAP7_75t_SL
swap _126367_ OA211x2_ASAP7_75t_R OA211x2_ASAP7_75t_L
swap _126403_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
swap _126458_ OR2x2_ASAP7_75t_L OR2x2_ASAP7_75t_SL
swap _126461_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
swap _126508_ AND3x1_ASAP7_75t_L AND3x1_ASAP7_75t_SL
swap _126556_ AO32x1_ASAP7_75t_L AO32x1_ASAP7_75t_SL
swap _126576_ AO21x1_ASAP7_75t_R AO21x1_ASAP7_75t_L
swap _126835_ AO32x1_ASAP7_75t_R AO32x1_ASAP7_75t_L
swap _126839_ AO32x1_ASAP7_75t_L AO32x1_ASAP7_75t_R
swap _126852_ AO32x1_ASAP7_75t_R AO32x1_ASAP7_75t_L
swap _126853_ AO32x1_ASAP7_75t_L AO32x1_ASAP7_75t_SL
swap _126855_ AO32x1_ASAP7_75t_L AO32x1_ASAP7_75t_SL
swap _126895_ AO22x1_ASAP7_75t_L AO22x1_ASAP7_75t_SL
swap _126897_ AO32x1_ASAP7_75t_L AO32x1_ASAP7_75t_SL
swap _126898_ AO32x1_ASAP7_75t_L AO32x1_ASAP7_75t_SL
swap _126922_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL
swap _126923_ NAND2xp67_ASAP7_75t_L NAND2xp67_ASAP7_75t_SL
swap _126924_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
swap _126928_ NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_SL
swap _126940_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL
swap _126943_ AO221x1_ASAP7_75t_L AO221x1_ASAP7_75t_SL
swap _126951_ NOR2x1_ASAP7_75t_L NOR2xp67_ASAP7_75t_SL
swap _127004_ OA21x2_ASAP7_75t_R OA21x2_ASAP7_75t_L
swap _127006_ AO221x1_ASAP7_75t_L AO221x1_ASAP7_75t_SL
swap _127015_ AO32x1_ASAP7_75t_R AO32x1_ASAP7_75t_L
swap _127024_ OR2x2_ASAP7_75t_R OR2x2_ASAP7_75t_L
swap _127026_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
swap _127028_ AND3x1_ASAP7_75t_R AND3x1_ASAP7_75t_L
swap _127040_ AO222x2_ASAP7_75t_R AO222x2_ASAP7_75t_L
swap _127269_ XNOR2x1_ASAP7_75t_L XNOR2x1_ASAP7_75t_SL
swap _127496_ NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_SL
swap _127499_ NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_SL
swap _127548_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
swap _127636_ OR2x2_ASAP7_75t_L OR2x2_ASAP7_75t_R
swap _127637_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
swap _127644_ AO21x1_ASAP7_75t_R AO21x1_ASAP7_75t_L
swap _127727_ NOR2x1_ASAP7_75t_L NOR2xp67_ASAP7_75t_R
swap _127758_ OA222x2_ASAP7_75t_R OA222x2_ASAP7_75t_L
swap _127807_ AND4x1_ASAP7_75t_R AND4x1_ASAP7_75t_L
swap _127827_ NOR2xp67_ASAP7_75t_L NOR2xp67_ASAP7_75t_SL
swap _127861_ INVx1_ASAP7_75t_L INVxp67_ASAP7_75t_SL
swap _127866_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL
swap _127873_ XNOR2x2_ASAP7_75t_L XNOR2x2_ASAP7_75t_SL
swap _127885_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
swap _127921_ OA21x2_ASAP7_75t_R OA21x2_ASAP7_75t_L
swap _127962_ OAI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_L
swap _128224_ AO222x2_ASAP7_75t_R AO222x2_ASAP7_75t_L
swap _128279_ NOR2xp67_ASAP7_75t_L NOR2xp67_ASAP7_75t_SL
swap _129482_ AO32x1_ASAP7_75t_L AO32x1_ASAP7_75t_SL
swap _129493_ AO32x1_ASAP7_75t_L AO32x1_ASAP7_75t_SL
swap _130229_ AO222x2_ASAP7_75t_L AO222x2_ASAP7_75t_SL
swap _130237_ XNOR2x2_ASAP7_75t_R XNOR2x2_ASAP7_75t_L
swap _130246_ NAND2x1_ASAP7_75t_R NAND2xp67_ASAP7_75t_L
swap _131118_ AO332x1_ASAP7_75t_R AO332x1_ASAP7_75t_L
swap _131122_ MAJx2_ASAP7_75t_R MAJx2_ASAP7_75t_L
swap _131147_ AOI22x1_ASAP7_75t_R AOI22x1_ASAP7_75t_L
swap _131171_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
swap _131197_ AO32x1_ASAP7_75t_L AO32x1_ASAP7_75t_SL
swap _131283_ AO332x1_ASAP7_75t_L AO332x1_ASAP7_75t_SL
swap _131285_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
swap _131327_ OA211x2_ASAP7_75t_R OA211x2_ASAP7_75t_L
swap _131342_ OA331x1_ASAP7_75t_R OA331x1_ASAP7_75t_L
swap _131480_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
swap _131485_ INVx1_ASAP7_75t_R INVxp67_ASAP7_75t_L
swap _131491_ AO21x1_ASAP7_75t_R AO21x1_ASAP7_75t_L
swap _131497_ AND2x2_ASAP7_75t_R AND2x2_ASAP7_75t_L
swap _131509_ AO21x1_ASAP7_75t_R AO21x1_ASAP7_75t_L
swap _131513_ OA21x2_ASAP7_75t_L OA21x2_ASAP7_75t_SL
swap _131570_ MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_SL
swap _131589_ OAI22x1_ASAP7_75t_L OAI22x1_ASAP7_75t_SL
swap _131611_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
swap _131650_ AO32x1_ASAP7_75t_R AO32x1_ASAP7_75t_L
swap _131665_ XOR2x1_ASAP7_75t_R XOR2x1_ASAP7_75t_L
swap _131678_ NOR2x1_ASAP7_75t_R NOR2xp67_ASAP7_75t_L
swap _131679_ NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_SL
swap _131817_ OR2x2_ASAP7_75t_L OR2x2_ASAP7_75t_SL
swap _131822_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL
swap _131872_ AO32x1_ASAP7_75t_L AO32x1_ASAP7_75t_SL
swap _132451_ XOR2x2_ASAP7_75t_L XOR2x2_ASAP7_75t_SL
swap _132458_ MAJx2_ASAP7_75t_R MAJx2_ASAP7_75t_L
swap _132461_ NAND2x1_ASAP7_75t_R NAND2xp67_ASAP7_75t_SL
swap _132598_ OA331x1_ASAP7_75t_R OA331x1_ASAP7_75t_L
swap _132854_ FAx1_ASAP7_75t_SL FAx1_ASAP7_75t_R
swap _132855_ OA22x2_ASAP7_75t_SL OA22x2_ASAP7_75t_L
swap _132883_ OA22x2_ASAP7_75t_R OA22x2_ASAP7_75t_L
swap _133448_ AO221x1_ASAP7_75t_L AO221x1_ASAP7_75t_SL
swap _134101_ OAI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_L
swap _134107_ OAI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_SL
swap _134435_ NOR2x1_ASAP7_75t_R NOR2xp67_ASAP7_75t_L
swap _134436_ AOI21x1_ASAP7_75t_R AOI21x1_ASAP7_75t_L
swap _134468_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
swap _135707_ INVx1_ASAP7_75t_L INVxp67_ASAP7_75t_SL
swap _135719_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
swap _135735_ XOR2x1_ASAP7_75t_L XOR2x1_ASAP7_75t_SL
swap _135738_ XOR2x1_ASAP7_75t_L XOR2x1_ASAP7_75t_SL
swap _135757_ XOR2x2_ASAP7_75t_SL XOR2x2_ASAP7_75t_R
swap _137939_ NOR2xp67_ASAP7_75t_L NOR2xp67_ASAP7_75t_SL
swap _138140_ NOR2x1_ASAP7_75t_L NOR2xp67_ASAP7_75t_R
swap _138465_ OA211x2_ASAP7_75t_L OA211x2_ASAP7_75t_SL
swap _138467_ AOI211x1_ASAP7_75t_L AOI211x1_ASAP7_75t_SL
swap _138498_ XOR2x1_ASAP7_75t_R XOR2x1_ASAP7_75t_L
swap _138673_ NOR2x1_ASAP7_75t_SL NOR2xp67_ASAP7_75t_R
swap _138692_ OA22x2_ASAP7_75t_SL OA22x2_ASAP7_75t_L
swap _138706_ OA22x2_ASAP7_75t_L OA22x2_ASAP7_75t_R
swap _138845_ OA331x1_ASAP7_75t_R OA331x1_ASAP7_75t_L
swap _138935_ XNOR2x2_ASAP7_75t_SL XNOR2x2_ASAP7_75t_R
swap _138959_ OA22x2_ASAP7_75t_R OA22x2_ASAP7_75t_L
swap _140016_ XNOR2x1_ASAP7_75t_R XNOR2x1_ASAP7_75t_L
swap _140197_ OR2x2_ASAP7_75t_L OR2x2_ASAP7_75t_SL
swap _140202_ AO21x1_ASAP7_75t_R AO21x1_ASAP7_75t_L
swap _140263_ OR2x2_ASAP7_75t_L OR2x2_ASAP7_75t_SL
swap _140266_ INVx1_ASAP7_75t_R INVxp33_ASAP7_75t_L
swap _141001_ INVx1_ASAP7_75t_R INVxp33_ASAP7_75t_L
swap _141007_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
swap _141241_ MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_SL
swap _141245_ AO331x1_ASAP7_75t_L AO331x1_ASAP7_75t_SL
swap _141247_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL
swap _141252_ XOR2x1_ASAP7_75t_R XOR2x1_ASAP7_75t_L
swap _141257_ AO331x1_ASAP7_75t_L AO331x1_ASAP7_75t_SL
swap _141258_ XNOR2x1_ASAP7_75t_R XNOR2x1_ASAP7_75t_L
swap _141272_ AO22x1_ASAP7_75t_L AO22x1_ASAP7_75t_SL
swap _141320_ NAND2xp67_ASAP7_75t_R NAND2xp67_ASAP7_75t_L
swap _141354_ NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_SL
swap _141371_ OAI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_SL
swap _141374_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL
swap _141375_ XOR2x1_ASAP7_75t_R XOR2x1_ASAP7_75t_L
swap _141399_ AO221x1_ASAP7_75t_R AO221x1_ASAP7_75t_L
swap _141409_ XNOR2x2_ASAP7_75t_SL XNOR2x2_ASAP7_75t_R
swap _141415_ XOR2x1_ASAP7_75t_R XOR2x1_ASAP7_75t_L
swap _141445_ INVx1_ASAP7_75t_R INVxp67_ASAP7_75t_L
swap _141516_ AND2x2_ASAP7_75t_R AND2x2_ASAP7_75t_L
swap _141555_ AO32x1_ASAP7_75t_L AO32x1_ASAP7_75t_SL
swap _141590_ XNOR2x1_ASAP7_75t_R XNOR2x1_ASAP7_75t_L
swap _141603_ OA21x2_ASAP7_75t_L OA21x2_ASAP7_75t_SL
swap _141820_ NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_L
swap _141822_ AND2x2_ASAP7_75t_R AND2x2_ASAP7_75t_L
swap _141823_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
swap _142224_ INVx1_ASAP7_75t_R INVx1_ASAP7_75t_L
swap _142227_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL
swap _142234_ AO22x1_ASAP7_75t_L AO22x1_ASAP7_75t_SL
swap _142236_ XOR2x1_ASAP7_75t_R XOR2x1_ASAP7_75t_L
swap _142301_ OAI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_L
swap _142337_ INVx1_ASAP7_75t_SL INVxp67_ASAP7_75t_R
swap _145349_ XNOR2x1_ASAP7_75t_R XNOR2x1_ASAP7_75t_L
swap _145480_ INVx1_ASAP7_75t_L INVxp33_ASAP7_75t_R
swap _145783_ NAND2x1_ASAP7_75t_L NAND2xp67_ASAP7_75t_SL
swap _145784_ OR2x2_ASAP7_75t_L OR2x2_ASAP7_75t_SL
swap _145796_ OR3x1_ASAP7_75t_L OR3x1_ASAP7_75t_SL
swap _145805_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
swap _145806_ INVx1_ASAP7_75t_R INVx1_ASAP7_75t_L
swap _146022_ INVx1_ASAP7_75t_R INVxp33_ASAP7_75t_L
swap _146029_ AO221x1_ASAP7_75t_L AO221x1_ASAP7_75t_SL
swap _146036_ AOI21x1_ASAP7_75t_L AOI21x1_ASAP7_75t_SL
swap _146042_ OA21x2_ASAP7_75t_L OA21x2_ASAP7_75t_SL
swap _146045_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL
swap _146046_ XOR2x1_ASAP7_75t_R XOR2x1_ASAP7_75t_L
swap _146129_ AO32x1_ASAP7_75t_L AO32x1_ASAP7_75t_SL
swap _147154_ AOI21x1_ASAP7_75t_L AOI21x1_ASAP7_75t_SL
swap _147539_ OR2x2_ASAP7_75t_L OR2x2_ASAP7_75t_SL
swap _147667_ AOI21x1_ASAP7_75t_L AOI21x1_ASAP7_75t_SL
swap _147687_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL
swap _147707_ AOI21x1_ASAP7_75t_L AOI21x1_ASAP7_75t_SL
swap _147709_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL
swap _147710_ XOR2x1_ASAP7_75t_R XOR2x1_ASAP7_75t_L
swap _147917_ XOR2x1_ASAP7_75t_R XOR2x1_ASAP7_75t_L
swap _147918_ OA21x2_ASAP7_75t_L OA21x2_ASAP7_75t_SL
swap _147919_ XOR2x1_ASAP7_75t_R XOR2x1_ASAP7_75t_L
swap _147920_ OA22x2_ASAP7_75t_L OA22x2_ASAP7_75t_SL
swap _147924_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL
swap _147967_ FAx1_ASAP7_75t_L FAx1_ASAP7_75t_SL
swap _147975_ AO21x1_ASAP7_75t_SL AO21x1_ASAP7_75t_L
swap _147976_ MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_SL
swap _148560_ OAI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_SL
swap _148564_ NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_L
swap _148573_ AO21x1_ASAP7_75t_R AO21x1_ASAP7_75t_L
swap _148585_ AO32x1_ASAP7_75t_L AO32x1_ASAP7_75t_R
swap _148606_ XOR2x1_ASAP7_75t_R XOR2x1_ASAP7_75t_L
swap rebuffer1658 INVx1_ASAP7_75t_R INVxp33_ASAP7_75t_L
swap {u_corr.grad_a_q\[2\]\[7\]$_DFF_P_} SDFHx2_ASAP7_75t_L SDFHx2_ASAP7_75t_SL
swap {u_csr_bridge.acc_wdata\[11\]$_DFFE_PP_} SDFHx3_ASAP7_75t_L SDFHx4_ASAP7_75t_SL
swap {u_csr_bridge.acc_wdata\[14\]$_DFFE_PP_} SDFHx4_ASAP7_75t_R SDFHx4_ASAP7_75t_SL
swap {u_csr_bridge.acc_wdata\[16\]$_DFFE_PP_} SDFHx3_ASAP7_75t_L SDFHx4_ASAP7_75t_SL
swap {u_csr_bridge.acc_wdata\[17\]$_DFFE_PP_} SDFHx4_ASAP7_75t_R SDFHx4_ASAP7_75t_SL
swap {u_csr_bridge.acc_wdata\[18\]$_DFFE_PP_} SDFHx3_ASAP7_75t_SL SDFHx4_ASAP7_75t_SL
swap {u_csr_bridge.acc_wdata\[20\]$_DFFE_PP_} SDFHx3_ASAP7_75t_L SDFHx4_ASAP7_75t_SL
swap {u_csr_bridge.acc_wdata\[21\]$_DFFE_PP_} SDFHx3_ASAP7_75t_L SDFHx4_ASAP7_75t_SL
swap {u_csr_bridge.acc_wdata\[22\]$_DFFE_PP_} SDFHx3_ASAP7_75t_L SDFHx4_ASAP7_75t_SL
swap {u_csr_bridge.acc_wdata\[23\]$_DFFE_PP_} SDFHx3_ASAP7_75t_L SDFHx4_ASAP7_75t_SL
swap {u_csr_bridge.acc_wdata\[24\]$_DFFE_PP_} SDFHx3_ASAP7_75t_L SDFHx4_ASAP7_75t_SL
swap {u_csr_bridge.acc_wdata\[27\]$_DFFE_PP_} SDFHx3_ASAP7_75t_L SDFHx4_ASAP7_75t_SL
swap {u_csr_bridge.acc_wdata\[28\]$_DFFE_PP_} SDFHx3_ASAP7_75t_L SDFHx4_ASAP7_75t_SL
swap {u_csr_bridge.acc_wdata\[31\]$_DFFE_PP_} SDFHx3_ASAP7_75t_L SDFHx4_ASAP7_75t_SL
swap {u_csr_bridge.acc_wdata\[3\]$_DFFE_PP_} SDFHx3_ASAP7_75t_L SDFHx4_ASAP7_75t_SL
swap {u_csr_bridge.acc_wdata\[4\]$_DFFE_PP_} SDFHx3_ASAP7_75t_L SDFHx4_ASAP7_75t_SL
swap {u_csr_bridge.acc_wdata\[5\]$_DFFE_PP_} SDFHx3_ASAP7_75t_L SDFHx4_ASAP7_75t_SL
swap {u_csr_bridge.acc_wdata\[7\]$_DFFE_PP_} SDFHx3_ASAP7_75t_L SDFHx4_ASAP7_75t_SL
swap {u_csr_bridge.acc_wdata\[8\]$_DFFE_PP_} SDFHx3_ASAP7_75t_L SDFHx4_ASAP7_75t_SL
swap {u_csr_bridge.acc_we$_DFFE_PP_} SDFHx3_ASAP7_75t_L SDFHx4_ASAP7_75t_SL
swap {u_csr_bridge.capture$_SDFF_PP0_} SDFHx3_ASAP7_75t_L SDFHx4_ASAP7_75t_SL
swap {u_csr_bridge.reg_rdata\[0\]$_DFFE_PP_} SDFHx3_ASAP7_75t_L SDFHx4_ASAP7_75t_SL
swap {u_csr_bridge.reg_rdata\[11\]$_DFFE_PP_} SDFHx3_ASAP7_75t_SL SDFHx4_ASAP7_75t_SL
swap {u_csr_bridge.reg_rdata\[13\]$_DFFE_PP_} SDFHx3_ASAP7_75t_SL SDFHx4_ASAP7_75t_SL
swap {u_csr_bridge.reg_rdata\[14\]$_DFFE_PP_} SDFHx3_ASAP7_75t_SL SDFHx4_ASAP7_75t_SL
swap {u_csr_bridge.reg_rdata\[20\]$_DFFE_PP_} SDFHx3_ASAP7_75t_L SDFHx4_ASAP7_75t_SL
swap {u_csr_bridge.reg_rdata\[24\]$_DFFE_PP_} SDFHx3_ASAP7_75t_L SDFHx4_ASAP7_75t_SL
swap {u_csr_bridge.reg_rdata\[27\]$_DFFE_PP_} SDFHx3_ASAP7_75t_L SDFHx4_ASAP7_75t_SL
swap {u_csr_bridge.reg_rdata\[31\]$_DFFE_PP_} SDFHx4_ASAP7_75t_R SDFHx4_ASAP7_75t_SL
swap {u_csr_bridge.reg_rdata\[4\]$_DFFE_PP_} SDFHx3_ASAP7_75t_L SDFHx4_ASAP7_75t_SL
swap {u_csr_bridge.reg_rdata\[6\]$_DFFE_PP_} SDFHx3_ASAP7_75t_L SDFHx4_ASAP7_75t_SL
swap {u_csr_bridge.reg_rdata\[7\]$_DFFE_PP_} SDFHx3_ASAP7_75t_L SDFHx4_ASAP7_75t_SL
swap {u_csr_bridge.reg_rdata\[9\]$_DFFE_PP_} SDFHx3_ASAP7_75t_L SDFHx4_ASAP7_75t_SL
swap {u_csr_bridge.request$_SDFFE_PP0P_} SDFHx4_ASAP7_75t_R SDFHx4_ASAP7_75t_SL
swap {u_csr_bridge.request_in$_SDFF_PP0_} SDFHx4_ASAP7_75t_R SDFHx4_ASAP7_75t_SL
swap rebuffer14062 INVx4_ASAP7_75t_SL INVx4_ASAP7_75t_R
swap rebuffer14955 INVx4_ASAP7_75t_SL INVx4_ASAP7_75t_R
swap remap15166 OAI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_SL
swap remap15223 AO221x1_ASAP7_75t_L AO221x1_ASAP7_75t_SL
swap rebuffer15523 INVx1_ASAP7_75t_R INVxp33_ASAP7_75t_SL
swap rebuffer18436 BUFx12f_ASAP7_75t_SL BUFx12f_ASAP7_75t_R
swap remap20160 AO222x2_ASAP7_75t_R AO222x2_ASAP7_75t_L
swap rebuffer20461 INVx1_ASAP7_75t_R INVxp67_ASAP7_75t_L
swap rebuffer22281 INVx1_ASAP7_75t_SL INVxp33_ASAP7_75t_L
swap remap23820 OA222x2_ASAP7_75t_L OA222x2_ASAP7_75t_SL
swap rebuffer28847 INVx1_ASAP7_75t_R INVxp33_ASAP7_75t_L
swap rebuffer28905 INVx2_ASAP7_75t_L INVx2_ASAP7_75t_SL
swap rebuffer28975 INVx1_ASAP7_75t_SL INVxp67_ASAP7_75t_R
swap remap29254 NOR3x1_ASAP7_75t_SL NOR3x1_ASAP7_75t_R
swap remap29329 NAND2x1_ASAP7_75t_SL NAND2xp67_ASAP7_75t_R
move {u_csr_bridge.acc_addr[1]$_DFFE_PP_} SE net19564 net23572
move {u_csr_bridge.acc_addr[3]$_DFFE_PP_} SE net19560 net23574
move {u_csr_bridge.acc_addr[4]$_DFFE_PP_} SE net19575 net23567
move {u_csr_bridge.acc_addr[5]$_DFFE_PP_} SE net19575 net23567
move {u_csr_bridge.acc_addr[6]$_DFFE_PP_} SE net19547 net23567
move {u_csr_bridge.acc_addr[7]$_DFFE_PP_} SE net19563 net23574
