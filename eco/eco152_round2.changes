# eco152 round 2 on round 1, written by eco/eco152_round2.tcl
swap _086139_ OA22x2_ASAP7_75t_L OA22x2_ASAP7_75t_SL
swap _086191_ XOR2x2_ASAP7_75t_L XOR2x2_ASAP7_75t_SL
swap _086782_ OR2x2_ASAP7_75t_L OR2x2_ASAP7_75t_SL
swap _086802_ AO331x1_ASAP7_75t_L AO331x1_ASAP7_75t_SL
swap _086839_ AO21x2_ASAP7_75t_L AO21x2_ASAP7_75t_SL
swap _087806_ AND2x2_ASAP7_75t_R AND2x4_ASAP7_75t_R
swap _088128_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
swap _088341_ OA332x1_ASAP7_75t_L OA332x1_ASAP7_75t_SL
swap _088358_ AOI22x1_ASAP7_75t_R AOI22x1_ASAP7_75t_SL
swap _088390_ MAJx2_ASAP7_75t_R MAJx2_ASAP7_75t_SL
swap _088413_ AO222x2_ASAP7_75t_L AO222x2_ASAP7_75t_SL
swap _088530_ FAx1_ASAP7_75t_L FAx1_ASAP7_75t_SL
swap _088571_ MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_SL
swap _089907_ OA332x1_ASAP7_75t_R OA332x1_ASAP7_75t_SL
swap _089944_ AO221x1_ASAP7_75t_L AO221x1_ASAP7_75t_SL
swap _090376_ AO222x2_ASAP7_75t_L AO222x2_ASAP7_75t_SL
swap _090379_ XOR2x1_ASAP7_75t_R XOR2x1_ASAP7_75t_SL
swap _090383_ XNOR2x1_ASAP7_75t_R XNOR2x1_ASAP7_75t_SL
swap _092310_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
swap _092326_ NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_SL
swap _092344_ OA331x1_ASAP7_75t_L OA331x1_ASAP7_75t_SL
swap _092350_ INVx1_ASAP7_75t_R INVx1_ASAP7_75t_SL
swap _092768_ OA222x2_ASAP7_75t_L OA222x2_ASAP7_75t_SL
swap _092849_ AO21x2_ASAP7_75t_L AO21x2_ASAP7_75t_SL
swap _093525_ AO332x1_ASAP7_75t_L AO332x1_ASAP7_75t_SL
swap _093547_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
swap _093644_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
swap _093704_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
swap _096869_ AO33x2_ASAP7_75t_L AO33x2_ASAP7_75t_SL
swap _098019_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
swap _105351_ AND2x4_ASAP7_75t_SL AND2x6_ASAP7_75t_SL
swap _106428_ AOI21x1_ASAP7_75t_R AOI21x1_ASAP7_75t_SL
swap _106541_ AO32x1_ASAP7_75t_L AO32x1_ASAP7_75t_SL
swap _106568_ AND3x1_ASAP7_75t_L AND3x1_ASAP7_75t_SL
swap _106569_ OA21x2_ASAP7_75t_L OA21x2_ASAP7_75t_SL
swap _106657_ INVx2_ASAP7_75t_L INVx2_ASAP7_75t_SL
swap _106697_ AO331x1_ASAP7_75t_L AO331x1_ASAP7_75t_SL
swap _106707_ FAx1_ASAP7_75t_L FAx1_ASAP7_75t_SL
swap _107709_ OR2x2_ASAP7_75t_L OR2x2_ASAP7_75t_SL
swap _107913_ XOR2x1_ASAP7_75t_L XOR2x1_ASAP7_75t_SL
swap _107918_ XNOR2x1_ASAP7_75t_L XNOR2x1_ASAP7_75t_SL
swap _107973_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL
swap _107975_ OA211x2_ASAP7_75t_L OA211x2_ASAP7_75t_SL
swap _107986_ AO32x1_ASAP7_75t_L AO32x1_ASAP7_75t_SL
swap _107987_ AOI221x1_ASAP7_75t_L AOI221x1_ASAP7_75t_SL
swap _108014_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL
swap _108030_ XOR2x1_ASAP7_75t_R XOR2x1_ASAP7_75t_SL
swap _108052_ OAI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_SL
swap _108053_ OA21x2_ASAP7_75t_L OA21x2_ASAP7_75t_SL
swap _108054_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL
swap _108103_ AOI21x1_ASAP7_75t_L AOI21x1_ASAP7_75t_SL
swap _108104_ XOR2x1_ASAP7_75t_R XOR2x1_ASAP7_75t_SL
swap _108105_ AOI21x1_ASAP7_75t_L AOI21x1_ASAP7_75t_SL
swap _108110_ XOR2x1_ASAP7_75t_L XOR2x1_ASAP7_75t_SL
swap _108628_ INVx1_ASAP7_75t_L INVx2_ASAP7_75t_L
swap _109703_ OR2x6_ASAP7_75t_L OR2x6_ASAP7_75t_SL
swap _110040_ OR2x2_ASAP7_75t_L OR2x2_ASAP7_75t_SL
swap _110046_ AO331x1_ASAP7_75t_L AO331x1_ASAP7_75t_SL
swap _110075_ OAI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_SL
swap _110076_ OA332x1_ASAP7_75t_R OA332x1_ASAP7_75t_SL
swap _110126_ XNOR2x1_ASAP7_75t_L XNOR2x1_ASAP7_75t_SL
swap _110262_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
swap _110281_ AO21x2_ASAP7_75t_L AO21x2_ASAP7_75t_SL
swap _110285_ OR2x2_ASAP7_75t_L OR2x2_ASAP7_75t_SL
swap _110289_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL
swap _110296_ OA331x1_ASAP7_75t_L OA331x1_ASAP7_75t_SL
swap _110311_ AO32x1_ASAP7_75t_L AO32x1_ASAP7_75t_SL
swap _112725_ AOI22x1_ASAP7_75t_L AOI22x1_ASAP7_75t_SL
swap _113593_ MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_SL
swap _114339_ OA21x2_ASAP7_75t_L OA21x2_ASAP7_75t_SL
swap _114561_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL
swap _117073_ AO32x1_ASAP7_75t_L AO32x1_ASAP7_75t_SL
swap _117795_ MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_SL
swap _118767_ AO222x2_ASAP7_75t_L AO222x2_ASAP7_75t_SL
swap _120472_ OR2x2_ASAP7_75t_R OR2x2_ASAP7_75t_SL
swap _120548_ AO32x1_ASAP7_75t_L AO32x1_ASAP7_75t_SL
swap _120553_ OA21x2_ASAP7_75t_L OA21x2_ASAP7_75t_SL
swap _120555_ AO32x1_ASAP7_75t_R AO32x1_ASAP7_75t_SL
swap _120559_ XNOR2x1_ASAP7_75t_L XNOR2x1_ASAP7_75t_SL
swap _126063_ NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_SL
swap _126067_ AND4x1_ASAP7_75t_L AND4x1_ASAP7_75t_SL
swap _126068_ AO22x1_ASAP7_75t_L AO22x1_ASAP7_75t_SL
swap _126230_ OA22x2_ASAP7_75t_L OA22x2_ASAP7_75t_SL
swap _126235_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
swap _126346_ AO33x2_ASAP7_75t_L AO33x2_ASAP7_75t_SL
swap _126859_ AO32x1_ASAP7_75t_L AO32x1_ASAP7_75t_SL
swap _126916_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
swap _126922_ AO21x2_ASAP7_75t_L AO21x2_ASAP7_75t_SL
swap _126924_ AND2x4_ASAP7_75t_L AND2x4_ASAP7_75t_SL
swap _126926_ OR2x2_ASAP7_75t_L OR2x2_ASAP7_75t_SL
swap _126979_ OR2x2_ASAP7_75t_L OR2x2_ASAP7_75t_SL
swap _126982_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL
swap _126983_ AO32x1_ASAP7_75t_L AO32x1_ASAP7_75t_SL
swap _126985_ AO221x1_ASAP7_75t_L AO221x1_ASAP7_75t_SL
swap _127006_ AO221x1_ASAP7_75t_L AO221x1_ASAP7_75t_SL
swap _127008_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL
swap _127012_ OR4x1_ASAP7_75t_L OR4x1_ASAP7_75t_SL
swap _127014_ OA33x2_ASAP7_75t_R OA33x2_ASAP7_75t_SL
swap _127015_ AO32x1_ASAP7_75t_L AO32x1_ASAP7_75t_SL
swap _127016_ AO331x1_ASAP7_75t_L AO331x1_ASAP7_75t_SL
swap _127024_ OR2x2_ASAP7_75t_R OR2x2_ASAP7_75t_SL
swap _127025_ AO221x1_ASAP7_75t_L AO221x1_ASAP7_75t_SL
swap _127266_ AO32x1_ASAP7_75t_L AO32x1_ASAP7_75t_SL
swap _127902_ OR2x2_ASAP7_75t_L OR2x2_ASAP7_75t_SL
swap _127903_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
swap _127917_ NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_SL
swap _127923_ AO331x1_ASAP7_75t_L AO331x1_ASAP7_75t_SL
swap _128075_ OA332x1_ASAP7_75t_L OA332x1_ASAP7_75t_SL
swap _128224_ AO222x2_ASAP7_75t_R AO222x2_ASAP7_75t_SL
swap _128682_ AO331x1_ASAP7_75t_L AO331x1_ASAP7_75t_SL
swap _128685_ AO331x1_ASAP7_75t_L AO331x1_ASAP7_75t_SL
swap _129229_ FAx1_ASAP7_75t_L FAx1_ASAP7_75t_SL
swap _129244_ FAx1_ASAP7_75t_L FAx1_ASAP7_75t_SL
swap _129601_ AO222x2_ASAP7_75t_R AO222x2_ASAP7_75t_SL
swap _129627_ OAI22x1_ASAP7_75t_L OAI22x1_ASAP7_75t_SL
swap _129676_ OA222x2_ASAP7_75t_R OA222x2_ASAP7_75t_SL
swap _129703_ AO32x1_ASAP7_75t_L AO32x1_ASAP7_75t_SL
swap _130467_ NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_SL
swap _131062_ NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_SL
swap _131149_ AO221x2_ASAP7_75t_L AO221x2_ASAP7_75t_SL
swap _131163_ AO21x2_ASAP7_75t_L AO21x2_ASAP7_75t_SL
swap _131165_ AO21x1_ASAP7_75t_R AO21x1_ASAP7_75t_SL
swap _131175_ XNOR2x1_ASAP7_75t_R XNOR2x1_ASAP7_75t_SL
swap _131186_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL
swap _131188_ XOR2x1_ASAP7_75t_R XOR2x1_ASAP7_75t_SL
swap _131204_ AO332x1_ASAP7_75t_R AO332x1_ASAP7_75t_SL
swap _131218_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL
swap _131523_ AO32x1_ASAP7_75t_R AO32x1_ASAP7_75t_SL
swap _131528_ AO332x1_ASAP7_75t_L AO332x1_ASAP7_75t_SL
swap _131570_ MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_SL
swap _131756_ AO332x2_ASAP7_75t_L AO332x2_ASAP7_75t_SL
swap _131812_ AO332x1_ASAP7_75t_L AO332x1_ASAP7_75t_SL
swap _131872_ AO32x1_ASAP7_75t_L AO32x1_ASAP7_75t_SL
swap _132015_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL
swap _132123_ AOI21x1_ASAP7_75t_L AOI21x1_ASAP7_75t_SL
swap _132255_ OR2x2_ASAP7_75t_L OR2x2_ASAP7_75t_SL
swap _132403_ OA21x2_ASAP7_75t_L OA21x2_ASAP7_75t_SL
swap _132460_ XOR2x1_ASAP7_75t_L XOR2x1_ASAP7_75t_SL
swap _132618_ OA22x2_ASAP7_75t_R OA22x2_ASAP7_75t_SL
swap _132967_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
swap _133925_ AO221x1_ASAP7_75t_L AO221x1_ASAP7_75t_SL
swap _133929_ AO221x1_ASAP7_75t_L AO221x1_ASAP7_75t_SL
swap _133936_ AO331x1_ASAP7_75t_L AO331x1_ASAP7_75t_SL
swap _133938_ AO331x1_ASAP7_75t_L AO331x1_ASAP7_75t_SL
swap _133940_ AO331x1_ASAP7_75t_L AO331x1_ASAP7_75t_SL
swap _133942_ AO331x1_ASAP7_75t_L AO331x1_ASAP7_75t_SL
swap _133944_ AO331x1_ASAP7_75t_L AO331x1_ASAP7_75t_SL
swap _133946_ AO331x1_ASAP7_75t_L AO331x1_ASAP7_75t_SL
swap _133948_ AO331x1_ASAP7_75t_L AO331x1_ASAP7_75t_SL
swap _133950_ AO331x1_ASAP7_75t_L AO331x1_ASAP7_75t_SL
swap _133952_ AO331x1_ASAP7_75t_L AO331x1_ASAP7_75t_SL
swap _134102_ OA21x2_ASAP7_75t_L OA21x2_ASAP7_75t_SL
swap _134107_ OAI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_SL
swap _134165_ OA21x2_ASAP7_75t_L OA21x2_ASAP7_75t_SL
swap _134184_ OA21x2_ASAP7_75t_L OA21x2_ASAP7_75t_SL
swap _134188_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL
swap _134195_ MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_SL
swap _134224_ AOI21x1_ASAP7_75t_L AOI21x1_ASAP7_75t_SL
swap _134225_ AO32x1_ASAP7_75t_L AO32x1_ASAP7_75t_SL
swap _134306_ AOI21x1_ASAP7_75t_L AOI21x1_ASAP7_75t_SL
swap _134308_ XNOR2x1_ASAP7_75t_L XNOR2x1_ASAP7_75t_SL
swap _134348_ NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_SL
swap _134355_ AO221x1_ASAP7_75t_R AO221x1_ASAP7_75t_SL
swap _134356_ XOR2x1_ASAP7_75t_R XOR2x1_ASAP7_75t_SL
swap _134357_ AOI221x1_ASAP7_75t_R AOI221x1_ASAP7_75t_SL
swap _134645_ AOI21x1_ASAP7_75t_L AOI21x1_ASAP7_75t_SL
swap _134647_ AO21x2_ASAP7_75t_L AO21x2_ASAP7_75t_SL
swap _134649_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL
swap _134650_ XOR2x1_ASAP7_75t_R XOR2x1_ASAP7_75t_SL
swap _134651_ AO332x1_ASAP7_75t_L AO332x1_ASAP7_75t_SL
swap _134652_ XOR2x1_ASAP7_75t_L XOR2x1_ASAP7_75t_SL
swap _134704_ AOI22x1_ASAP7_75t_L AOI22x1_ASAP7_75t_SL
swap _134709_ OA21x2_ASAP7_75t_L OA21x2_ASAP7_75t_SL
swap _134711_ AO21x2_ASAP7_75t_L AO21x2_ASAP7_75t_SL
swap _134712_ FAx1_ASAP7_75t_L FAx1_ASAP7_75t_SL
swap _134713_ XOR2x1_ASAP7_75t_R XOR2x1_ASAP7_75t_SL
swap _134714_ OAI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_SL
swap _134716_ AO21x2_ASAP7_75t_L AO21x2_ASAP7_75t_SL
swap _134717_ XNOR2x1_ASAP7_75t_R XNOR2x1_ASAP7_75t_SL
swap _134718_ AOI21x1_ASAP7_75t_L AOI21x1_ASAP7_75t_SL
swap _134723_ OA211x2_ASAP7_75t_L OA211x2_ASAP7_75t_SL
swap _134725_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL
swap _134726_ XOR2x1_ASAP7_75t_L XOR2x1_ASAP7_75t_SL
swap _134727_ AO221x1_ASAP7_75t_L AO221x1_ASAP7_75t_SL
swap _134729_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
swap _134730_ XNOR2x2_ASAP7_75t_L XNOR2x2_ASAP7_75t_SL
swap _134753_ AOI21x1_ASAP7_75t_L AOI21x1_ASAP7_75t_SL
swap _134762_ MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_SL
swap _135376_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL
swap _135600_ OA21x2_ASAP7_75t_L OA21x2_ASAP7_75t_SL
swap _135637_ OR2x2_ASAP7_75t_L OR2x2_ASAP7_75t_SL
swap _135668_ OAI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_SL
swap _135670_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL
swap _135695_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
swap _135707_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
swap _135715_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
swap _135719_ AND2x4_ASAP7_75t_L AND2x4_ASAP7_75t_SL
swap _135738_ XOR2x1_ASAP7_75t_L XOR2x1_ASAP7_75t_SL
swap _135890_ OA222x2_ASAP7_75t_L OA222x2_ASAP7_75t_SL
swap _137685_ NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_SL
swap _137687_ AO21x2_ASAP7_75t_L AO21x2_ASAP7_75t_SL
swap _137688_ XOR2x1_ASAP7_75t_L XOR2x1_ASAP7_75t_SL
swap _137888_ AOI21x1_ASAP7_75t_L AOI21x1_ASAP7_75t_SL
swap _138131_ OA21x2_ASAP7_75t_L OA21x2_ASAP7_75t_SL
swap _138141_ OR2x2_ASAP7_75t_L OR2x2_ASAP7_75t_SL
swap _138168_ AO331x1_ASAP7_75t_L AO331x1_ASAP7_75t_SL
swap _138361_ AO21x1_ASAP7_75t_SL AO21x2_ASAP7_75t_SL
swap _138469_ AOI21x1_ASAP7_75t_L AOI21x1_ASAP7_75t_SL
swap _138470_ OA21x2_ASAP7_75t_R OA21x2_ASAP7_75t_SL
swap _138471_ AO21x1_ASAP7_75t_R AO21x1_ASAP7_75t_SL
swap _138477_ AO221x2_ASAP7_75t_L AO221x2_ASAP7_75t_SL
swap _138481_ OA21x2_ASAP7_75t_L OA21x2_ASAP7_75t_SL
swap _138498_ XOR2x1_ASAP7_75t_L XOR2x1_ASAP7_75t_SL
swap _138499_ AO21x2_ASAP7_75t_L AO21x2_ASAP7_75t_SL
swap _138501_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL
swap _138502_ XOR2x1_ASAP7_75t_L XOR2x1_ASAP7_75t_SL
swap _138503_ AO32x1_ASAP7_75t_L AO32x1_ASAP7_75t_SL
swap _138505_ OA21x2_ASAP7_75t_R OA21x2_ASAP7_75t_SL
swap _138848_ INVx2_ASAP7_75t_L INVx2_ASAP7_75t_SL
swap _138871_ FAx1_ASAP7_75t_L FAx1_ASAP7_75t_SL
swap _138928_ XNOR2x1_ASAP7_75t_L XNOR2x1_ASAP7_75t_SL
swap _138948_ XNOR2x1_ASAP7_75t_R XNOR2x1_ASAP7_75t_SL
swap _140061_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
swap _140066_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL
swap _140151_ OA21x2_ASAP7_75t_L OA21x2_ASAP7_75t_SL
swap _140152_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
swap _140157_ AOI21x1_ASAP7_75t_R AOI21x1_ASAP7_75t_SL
swap _140159_ AO21x1_ASAP7_75t_R AO21x1_ASAP7_75t_SL
swap _140160_ XOR2x1_ASAP7_75t_R XOR2x1_ASAP7_75t_SL
swap _140161_ OA21x2_ASAP7_75t_L OA21x2_ASAP7_75t_SL
swap _140164_ OAI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_SL
swap _140166_ AO21x2_ASAP7_75t_L AO21x2_ASAP7_75t_SL
swap _140263_ OR2x2_ASAP7_75t_L OR2x2_ASAP7_75t_SL
swap _140337_ OAI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_SL
swap _140339_ AO21x2_ASAP7_75t_L AO21x2_ASAP7_75t_SL
swap _140341_ AND2x4_ASAP7_75t_L AND2x4_ASAP7_75t_SL
swap _140342_ XNOR2x1_ASAP7_75t_R XNOR2x1_ASAP7_75t_SL
swap _140351_ OA22x2_ASAP7_75t_L OA22x2_ASAP7_75t_SL
swap _140359_ AO21x2_ASAP7_75t_L AO21x2_ASAP7_75t_SL
swap _140375_ AO21x2_ASAP7_75t_L AO21x2_ASAP7_75t_SL
swap _140377_ MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_SL
swap _140378_ XNOR2x1_ASAP7_75t_L XNOR2x1_ASAP7_75t_SL
swap _140434_ OA21x2_ASAP7_75t_L OA21x2_ASAP7_75t_SL
swap _140437_ OA211x2_ASAP7_75t_L OA211x2_ASAP7_75t_SL
swap _140581_ OAI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_SL
swap _140599_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL
swap _140608_ AO32x1_ASAP7_75t_R AO32x1_ASAP7_75t_SL
swap _140734_ OA331x2_ASAP7_75t_L OA331x2_ASAP7_75t_SL
swap _140735_ OAI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_SL
swap _140739_ OAI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_SL
swap _140742_ NOR2x2_ASAP7_75t_L NOR2x2_ASAP7_75t_SL
swap _140744_ AO22x2_ASAP7_75t_L AO22x2_ASAP7_75t_SL
swap _140835_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL
swap _140836_ OA21x2_ASAP7_75t_L OA21x2_ASAP7_75t_SL
swap _140884_ NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_SL
swap _140886_ XOR2x1_ASAP7_75t_L XOR2x1_ASAP7_75t_SL
swap _141006_ XOR2x1_ASAP7_75t_L XOR2x1_ASAP7_75t_SL
swap _141253_ AOI21x1_ASAP7_75t_L AOI21x1_ASAP7_75t_SL
swap _141256_ XOR2x1_ASAP7_75t_L XOR2x1_ASAP7_75t_SL
swap _141257_ AO331x1_ASAP7_75t_L AO331x1_ASAP7_75t_SL
swap _141258_ XNOR2x1_ASAP7_75t_R XNOR2x1_ASAP7_75t_SL
swap _141283_ OAI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_SL
swap _141295_ AO32x1_ASAP7_75t_L AO32x1_ASAP7_75t_SL
swap _141344_ OR2x2_ASAP7_75t_L OR2x2_ASAP7_75t_SL
swap _141354_ NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_SL
swap _141357_ XNOR2x2_ASAP7_75t_L XNOR2x2_ASAP7_75t_SL
swap _141360_ OA211x2_ASAP7_75t_L OA211x2_ASAP7_75t_SL
swap _141361_ OAI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_SL
swap _141362_ OAI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_SL
swap _141366_ OAI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_SL
swap _141368_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL
swap _141369_ XNOR2x1_ASAP7_75t_L XNOR2x1_ASAP7_75t_SL
swap _141371_ OAI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_SL
swap _141387_ OA21x2_ASAP7_75t_L OA21x2_ASAP7_75t_SL
swap _141393_ XNOR2x1_ASAP7_75t_L XNOR2x1_ASAP7_75t_SL
swap _141410_ AO21x2_ASAP7_75t_L AO21x2_ASAP7_75t_SL
swap _141415_ XOR2x1_ASAP7_75t_L XOR2x1_ASAP7_75t_SL
swap _141422_ OAI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_SL
swap _141423_ NAND2x2_ASAP7_75t_L NAND2x2_ASAP7_75t_SL
swap _141424_ OA21x2_ASAP7_75t_L OA21x2_ASAP7_75t_SL
swap _141425_ XNOR2x1_ASAP7_75t_L XNOR2x1_ASAP7_75t_SL
swap _141433_ XNOR2x1_ASAP7_75t_L XNOR2x1_ASAP7_75t_SL
swap _141573_ XNOR2x1_ASAP7_75t_L XNOR2x1_ASAP7_75t_SL
swap _141579_ AND2x4_ASAP7_75t_L AND2x4_ASAP7_75t_SL
swap _141580_ AO21x2_ASAP7_75t_L AO21x2_ASAP7_75t_SL
swap _141586_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL
swap _141590_ XNOR2x1_ASAP7_75t_L XNOR2x1_ASAP7_75t_SL
swap _141609_ XNOR2x1_ASAP7_75t_L XNOR2x1_ASAP7_75t_SL
swap _141775_ OAI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_SL
swap _141779_ OAI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_SL
swap _141785_ AO32x1_ASAP7_75t_L AO32x1_ASAP7_75t_SL
swap _141789_ XNOR2x1_ASAP7_75t_R XNOR2x1_ASAP7_75t_SL
swap _141841_ OAI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_SL
swap _141972_ AO32x1_ASAP7_75t_L AO32x1_ASAP7_75t_SL
swap _141993_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL
swap _142046_ AO21x2_ASAP7_75t_L AO21x2_ASAP7_75t_SL
swap _142062_ OA21x2_ASAP7_75t_L OA21x2_ASAP7_75t_SL
swap _142084_ AO21x2_ASAP7_75t_L AO21x2_ASAP7_75t_SL
swap _142086_ AO21x2_ASAP7_75t_L AO21x2_ASAP7_75t_SL
swap _142087_ XNOR2x1_ASAP7_75t_R XNOR2x1_ASAP7_75t_SL
swap _142088_ OAI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_SL
swap _142094_ AO32x1_ASAP7_75t_L AO32x1_ASAP7_75t_SL
swap _142095_ AOI21x1_ASAP7_75t_L AOI21x1_ASAP7_75t_SL
swap _142096_ INVx2_ASAP7_75t_L INVx2_ASAP7_75t_SL
swap _142098_ AO332x1_ASAP7_75t_L AO332x1_ASAP7_75t_SL
swap _142195_ MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_SL
swap _142198_ MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_SL
swap _142227_ AO21x2_ASAP7_75t_L AO21x2_ASAP7_75t_SL
swap _142234_ AO22x2_ASAP7_75t_L AO22x2_ASAP7_75t_SL
swap _142235_ AO32x1_ASAP7_75t_L AO32x1_ASAP7_75t_SL
swap _142236_ XOR2x1_ASAP7_75t_L XOR2x1_ASAP7_75t_SL
swap _142238_ AO331x1_ASAP7_75t_L AO331x1_ASAP7_75t_SL
swap _142239_ AO32x1_ASAP7_75t_L AO32x1_ASAP7_75t_SL
swap _142241_ AO22x2_ASAP7_75t_R AO22x2_ASAP7_75t_SL
swap _142242_ AO332x2_ASAP7_75t_L AO332x2_ASAP7_75t_SL
swap _142268_ AOI21x1_ASAP7_75t_L AOI21x1_ASAP7_75t_SL
swap _142299_ AND2x2_ASAP7_75t_R AND2x2_ASAP7_75t_SL
swap _142301_ OAI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_SL
swap _142302_ AO32x1_ASAP7_75t_L AO32x1_ASAP7_75t_SL
swap _142316_ AO21x2_ASAP7_75t_L AO21x2_ASAP7_75t_SL
swap _142317_ OAI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_SL
swap _142319_ XOR2x1_ASAP7_75t_R XOR2x1_ASAP7_75t_SL
swap _142328_ AO21x2_ASAP7_75t_L AO21x2_ASAP7_75t_SL
swap _142330_ AO32x1_ASAP7_75t_L AO32x1_ASAP7_75t_SL
swap _142331_ AO332x1_ASAP7_75t_L AO332x1_ASAP7_75t_SL
swap _142342_ AO32x2_ASAP7_75t_L AO32x2_ASAP7_75t_SL
swap _142345_ MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_SL
swap _142346_ XOR2x1_ASAP7_75t_L XOR2x1_ASAP7_75t_SL
swap _142352_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
swap _142357_ OA331x1_ASAP7_75t_L OA331x1_ASAP7_75t_SL
swap _145016_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL
swap _145223_ FAx1_ASAP7_75t_L FAx1_ASAP7_75t_SL
swap _145351_ OR2x2_ASAP7_75t_L OR2x2_ASAP7_75t_SL
swap _145353_ AO21x1_ASAP7_75t_R AO21x1_ASAP7_75t_SL
swap _145355_ OA211x2_ASAP7_75t_L OA211x2_ASAP7_75t_SL
swap _145357_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
swap _145389_ XNOR2x1_ASAP7_75t_L XNOR2x1_ASAP7_75t_SL
swap _145408_ OAI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_SL
swap _145413_ AO32x1_ASAP7_75t_L AO32x1_ASAP7_75t_SL
swap _145416_ XOR2x1_ASAP7_75t_R XOR2x1_ASAP7_75t_SL
swap _145417_ AOI21x1_ASAP7_75t_L AOI21x1_ASAP7_75t_SL
swap _145418_ OAI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_SL
swap _145421_ XOR2x1_ASAP7_75t_L XOR2x1_ASAP7_75t_SL
swap _145443_ AOI21x1_ASAP7_75t_L AOI21x1_ASAP7_75t_SL
swap _145449_ AO21x2_ASAP7_75t_L AO21x2_ASAP7_75t_SL
swap _145450_ XOR2x1_ASAP7_75t_L XOR2x1_ASAP7_75t_SL
swap _145453_ XNOR2x1_ASAP7_75t_R XNOR2x1_ASAP7_75t_SL
swap _145520_ XNOR2x2_ASAP7_75t_L XNOR2x2_ASAP7_75t_SL
swap _145692_ AOI221x1_ASAP7_75t_L AOI221x1_ASAP7_75t_SL
swap _145695_ XOR2x1_ASAP7_75t_L XOR2x1_ASAP7_75t_SL
swap _145702_ AND2x2_ASAP7_75t_R AND2x2_ASAP7_75t_SL
swap _145789_ AO33x2_ASAP7_75t_L AO33x2_ASAP7_75t_SL
swap _145790_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
swap _145805_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
swap _145809_ XOR2x1_ASAP7_75t_R XOR2x1_ASAP7_75t_SL
swap _146043_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
swap _146045_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL
swap _146046_ XOR2x1_ASAP7_75t_L XOR2x1_ASAP7_75t_SL
swap _146188_ OA332x1_ASAP7_75t_R OA332x1_ASAP7_75t_SL
swap _146193_ AOI21x1_ASAP7_75t_L AOI21x1_ASAP7_75t_SL
swap _146194_ XNOR2x2_ASAP7_75t_L XNOR2x2_ASAP7_75t_SL
swap _146245_ OAI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_SL
swap _146264_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL
swap _146265_ XOR2x1_ASAP7_75t_L XOR2x1_ASAP7_75t_SL
swap _146350_ AOI21x1_ASAP7_75t_L AOI21x1_ASAP7_75t_SL
swap _146352_ OA21x2_ASAP7_75t_L OA21x2_ASAP7_75t_SL
swap _146353_ XNOR2x1_ASAP7_75t_R XNOR2x1_ASAP7_75t_SL
swap _146355_ OAI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_SL
swap _146356_ AOI21x1_ASAP7_75t_L AOI21x1_ASAP7_75t_SL
swap _146363_ OA21x2_ASAP7_75t_L OA21x2_ASAP7_75t_SL
swap _146379_ AO32x1_ASAP7_75t_L AO32x1_ASAP7_75t_SL
swap _146414_ OA331x2_ASAP7_75t_L OA331x2_ASAP7_75t_SL
swap _146422_ XOR2x1_ASAP7_75t_L XOR2x1_ASAP7_75t_SL
swap _146441_ OR3x1_ASAP7_75t_R OR3x1_ASAP7_75t_SL
swap _146442_ XNOR2x1_ASAP7_75t_R XNOR2x1_ASAP7_75t_SL
swap _146443_ OAI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_SL
swap _147216_ XNOR2x1_ASAP7_75t_R XNOR2x1_ASAP7_75t_SL
swap _147217_ MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_SL
swap _147283_ AO221x1_ASAP7_75t_L AO221x1_ASAP7_75t_SL
swap _147290_ AO32x1_ASAP7_75t_L AO32x1_ASAP7_75t_SL
swap _147291_ AO221x1_ASAP7_75t_L AO221x1_ASAP7_75t_SL
swap _147292_ AO32x1_ASAP7_75t_L AO32x1_ASAP7_75t_SL
swap _147293_ AO221x1_ASAP7_75t_L AO221x1_ASAP7_75t_SL
swap _147296_ AO221x1_ASAP7_75t_L AO221x1_ASAP7_75t_SL
swap _147297_ AO21x2_ASAP7_75t_L AO21x2_ASAP7_75t_SL
swap _147298_ AO32x1_ASAP7_75t_L AO32x1_ASAP7_75t_SL
swap _147299_ AO221x1_ASAP7_75t_L AO221x1_ASAP7_75t_SL
swap _147334_ XOR2x1_ASAP7_75t_R XOR2x1_ASAP7_75t_SL
swap _147335_ MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_SL
swap _147468_ OAI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_SL
swap _147475_ OAI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_SL
swap _147479_ OA22x2_ASAP7_75t_L OA22x2_ASAP7_75t_SL
swap _147481_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
swap _147483_ AOI21x1_ASAP7_75t_L AOI21x1_ASAP7_75t_SL
swap _147484_ AO32x1_ASAP7_75t_L AO32x1_ASAP7_75t_SL
swap _147485_ XNOR2x1_ASAP7_75t_L XNOR2x1_ASAP7_75t_SL
swap _147514_ OAI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_SL
swap _147521_ XOR2x1_ASAP7_75t_R XOR2x1_ASAP7_75t_SL
swap _147547_ OR2x2_ASAP7_75t_L OR2x2_ASAP7_75t_SL
swap _147615_ AO331x1_ASAP7_75t_L AO331x1_ASAP7_75t_SL
swap _147617_ AOI21x1_ASAP7_75t_L AOI21x1_ASAP7_75t_SL
swap _147618_ XOR2x2_ASAP7_75t_L XOR2x2_ASAP7_75t_SL
swap _147619_ OAI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_SL
swap _147620_ AND2x4_ASAP7_75t_L AND2x4_ASAP7_75t_SL
swap _147622_ XOR2x1_ASAP7_75t_L XOR2x1_ASAP7_75t_SL
swap _147637_ AO332x1_ASAP7_75t_L AO332x1_ASAP7_75t_SL
swap _147667_ AOI21x1_ASAP7_75t_L AOI21x1_ASAP7_75t_SL
swap _147686_ OA21x2_ASAP7_75t_L OA21x2_ASAP7_75t_SL
swap _147689_ AO21x1_ASAP7_75t_R AO21x1_ASAP7_75t_SL
swap _147690_ XNOR2x1_ASAP7_75t_R XNOR2x1_ASAP7_75t_SL
swap _147722_ OAI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_SL
swap _147740_ XOR2x1_ASAP7_75t_L XOR2x1_ASAP7_75t_SL
swap _147826_ NAND2x2_ASAP7_75t_L NAND2x2_ASAP7_75t_SL
swap _147868_ OA21x2_ASAP7_75t_L OA21x2_ASAP7_75t_SL
swap _147869_ XOR2x1_ASAP7_75t_R XOR2x1_ASAP7_75t_SL
swap _147872_ AO221x2_ASAP7_75t_L AO221x2_ASAP7_75t_SL
swap _147873_ XNOR2x1_ASAP7_75t_L XNOR2x1_ASAP7_75t_SL
swap _147896_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL
swap _147899_ AO332x1_ASAP7_75t_R AO332x1_ASAP7_75t_SL
swap _147916_ AO21x2_ASAP7_75t_L AO21x2_ASAP7_75t_SL
swap _147917_ XOR2x1_ASAP7_75t_L XOR2x1_ASAP7_75t_SL
swap _147918_ OA21x2_ASAP7_75t_L OA21x2_ASAP7_75t_SL
swap _147919_ XOR2x1_ASAP7_75t_R XOR2x1_ASAP7_75t_SL
swap _147920_ OA22x2_ASAP7_75t_L OA22x2_ASAP7_75t_SL
swap _147923_ XNOR2x1_ASAP7_75t_L XNOR2x1_ASAP7_75t_SL
swap _147925_ XNOR2x1_ASAP7_75t_L XNOR2x1_ASAP7_75t_SL
swap _147949_ AO22x2_ASAP7_75t_L AO22x2_ASAP7_75t_SL
swap _147950_ INVx2_ASAP7_75t_L INVx2_ASAP7_75t_SL
swap _147952_ AO21x2_ASAP7_75t_L AO21x2_ASAP7_75t_SL
swap _147953_ XNOR2x1_ASAP7_75t_L XNOR2x1_ASAP7_75t_SL
swap _147954_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL
swap _147955_ OAI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_SL
swap _147959_ AOI21x1_ASAP7_75t_L AOI21x1_ASAP7_75t_SL
swap _147960_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
swap _147962_ XNOR2x1_ASAP7_75t_L XNOR2x1_ASAP7_75t_SL
swap _147964_ MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_SL
swap _147965_ XOR2x1_ASAP7_75t_R XOR2x1_ASAP7_75t_SL
swap _147966_ AOI22x1_ASAP7_75t_R AOI22x1_ASAP7_75t_SL
swap _148221_ FAx1_ASAP7_75t_L FAx1_ASAP7_75t_SL
swap _148276_ AO21x2_ASAP7_75t_L AO21x2_ASAP7_75t_SL
swap _148333_ NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_SL
swap _148337_ AOI21x1_ASAP7_75t_L AOI21x1_ASAP7_75t_SL
swap _148339_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL
swap _148340_ XNOR2x1_ASAP7_75t_L XNOR2x1_ASAP7_75t_SL
swap _148383_ OA21x2_ASAP7_75t_L OA21x2_ASAP7_75t_SL
swap _148384_ XOR2x1_ASAP7_75t_L XOR2x1_ASAP7_75t_SL
swap _148407_ OR3x1_ASAP7_75t_L OR3x1_ASAP7_75t_SL
swap _148414_ AO32x1_ASAP7_75t_L AO32x1_ASAP7_75t_SL
swap _148448_ XNOR2x1_ASAP7_75t_L XNOR2x1_ASAP7_75t_SL
swap _148458_ MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_SL
swap _148461_ XNOR2x1_ASAP7_75t_R XNOR2x1_ASAP7_75t_SL
swap _148462_ MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_SL
swap _148489_ MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_SL
swap _148526_ AOI21x1_ASAP7_75t_L AOI21x1_ASAP7_75t_SL
swap _148530_ AOI21x1_ASAP7_75t_L AOI21x1_ASAP7_75t_SL
swap _148532_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL
swap _148533_ XNOR2x1_ASAP7_75t_R XNOR2x1_ASAP7_75t_SL
swap _148534_ AO331x1_ASAP7_75t_L AO331x1_ASAP7_75t_SL
swap _148536_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
swap _148560_ OAI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_SL
swap _148562_ AO21x2_ASAP7_75t_L AO21x2_ASAP7_75t_SL
swap _148567_ AO32x1_ASAP7_75t_L AO32x1_ASAP7_75t_SL
swap _148568_ OA21x2_ASAP7_75t_R OA21x2_ASAP7_75t_SL
swap _148569_ XNOR2x1_ASAP7_75t_R XNOR2x1_ASAP7_75t_SL
swap _148576_ AO221x1_ASAP7_75t_R AO221x1_ASAP7_75t_SL
swap _148577_ XOR2x1_ASAP7_75t_R XOR2x1_ASAP7_75t_SL
swap _148583_ AO32x1_ASAP7_75t_L AO32x1_ASAP7_75t_SL
swap _148592_ OA331x1_ASAP7_75t_L OA331x1_ASAP7_75t_SL
swap _148593_ XNOR2x2_ASAP7_75t_R XNOR2x2_ASAP7_75t_SL
swap _148594_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL
swap _148595_ XNOR2x1_ASAP7_75t_R XNOR2x1_ASAP7_75t_SL
swap _148601_ XNOR2x2_ASAP7_75t_L XNOR2x2_ASAP7_75t_SL
swap _148602_ AO32x1_ASAP7_75t_L AO32x1_ASAP7_75t_SL
swap _148606_ XOR2x1_ASAP7_75t_L XOR2x1_ASAP7_75t_SL
swap _148643_ INVx2_ASAP7_75t_SL INVx3_ASAP7_75t_SL
swap _148649_ OA21x2_ASAP7_75t_R OA21x2_ASAP7_75t_SL
swap {u_corr.grad_b_q\[3\]\[7\]$_DFF_P_} SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_SL
swap {u_corr.prod_ab_q\[0\]\[14\]$_DFF_P_} SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_SL
swap {u_corr.prod_ab_q\[0\]\[16\]$_DFF_P_} SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_SL
swap {u_corr.prod_ab_q\[1\]\[16\]$_DFF_P_} SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_SL
swap {u_corr.prod_ab_q\[2\]\[15\]$_DFF_P_} SDFHx3_ASAP7_75t_L SDFHx3_ASAP7_75t_SL
swap {u_corr.prod_ab_q\[2\]\[16\]$_DFF_P_} SDFHx3_ASAP7_75t_L SDFHx3_ASAP7_75t_SL
swap {u_corr.prod_ab_q\[3\]\[14\]$_DFF_P_} SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_SL
swap {u_corr.prod_ad_q\[1\]\[17\]$_DFF_P_} SDFHx2_ASAP7_75t_L SDFHx2_ASAP7_75t_SL
swap {u_corr.prod_ad_q\[1\]\[18\]$_DFF_P_} SDFHx3_ASAP7_75t_L SDFHx3_ASAP7_75t_SL
swap {u_corr.prod_ad_q\[2\]\[14\]$_DFF_P_} SDFHx2_ASAP7_75t_L SDFHx2_ASAP7_75t_SL
swap {u_corr.prod_ad_q\[2\]\[18\]$_DFF_P_} SDFHx3_ASAP7_75t_R SDFHx3_ASAP7_75t_SL
swap {u_corr.prod_ad_q\[3\]\[14\]$_DFF_P_} SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_SL
swap {u_corr.prod_ad_q\[3\]\[15\]$_DFF_P_} SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_SL
swap {u_corr.prod_ad_q\[3\]\[18\]$_DFF_P_} SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_SL
swap {u_corr.prod_bd_q\[1\]\[18\]$_DFF_P_} SDFHx3_ASAP7_75t_R SDFHx3_ASAP7_75t_SL
swap {u_output.gen_correct_lane\[0\].u_correct.total_q\[12\]$_DFF_P_} SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_SL
swap {u_output.gen_correct_lane\[0\].u_correct.total_q\[13\]$_DFF_P_} SDFHx3_ASAP7_75t_R SDFHx3_ASAP7_75t_SL
swap {u_output.gen_correct_lane\[0\].u_correct.total_q\[15\]$_DFF_P_} SDFHx3_ASAP7_75t_R SDFHx3_ASAP7_75t_SL
swap {u_output.gen_correct_lane\[0\].u_correct.total_q\[16\]$_DFF_P_} SDFHx2_ASAP7_75t_R SDFHx2_ASAP7_75t_SL
swap {u_output.gen_correct_lane\[1\].u_correct.total_q\[12\]$_DFF_P_} SDFHx2_ASAP7_75t_R SDFHx2_ASAP7_75t_SL
swap {u_output.gen_correct_lane\[1\].u_correct.total_q\[14\]$_DFF_P_} SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_SL
swap {u_output.gen_correct_lane\[1\].u_correct.total_q\[16\]$_DFF_P_} SDFHx3_ASAP7_75t_L SDFHx3_ASAP7_75t_SL
swap {u_output.gen_correct_lane\[2\].u_correct.total_q\[10\]$_DFF_P_} SDFHx3_ASAP7_75t_R SDFHx3_ASAP7_75t_SL
swap {u_output.gen_correct_lane\[2\].u_correct.total_q\[13\]$_DFF_P_} SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_SL
swap {u_output.gen_correct_lane\[2\].u_correct.total_q\[16\]$_DFF_P_} SDFHx2_ASAP7_75t_R SDFHx2_ASAP7_75t_SL
swap {u_output.gen_correct_lane\[3\].u_correct.total_q\[14\]$_DFF_P_} SDFHx2_ASAP7_75t_R SDFHx2_ASAP7_75t_SL
swap {u_output.gen_correct_lane\[3\].u_correct.total_q\[15\]$_DFF_P_} SDFHx3_ASAP7_75t_R SDFHx3_ASAP7_75t_SL
swap {u_output.gen_correct_lane\[3\].u_correct.total_q\[16\]$_DFF_P_} SDFHx2_ASAP7_75t_R SDFHx2_ASAP7_75t_SL
swap {u_output.ob_wdata\[16\]$_DFF_P_} SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_SL
swap {u_output.ob_wdata\[18\]$_DFF_P_} SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_SL
swap {u_output.ob_wdata\[20\]$_DFF_P_} SDFHx3_ASAP7_75t_R SDFHx3_ASAP7_75t_SL
swap {u_output.ob_wdata\[21\]$_DFF_P_} SDFHx3_ASAP7_75t_R SDFHx3_ASAP7_75t_SL
swap {u_output.ob_wdata\[22\]$_DFF_P_} SDFHx3_ASAP7_75t_R SDFHx3_ASAP7_75t_SL
swap {u_output.ob_wdata\[23\]$_DFF_P_} SDFHx3_ASAP7_75t_R SDFHx3_ASAP7_75t_SL
swap {u_output.ob_wdata\[24\]$_DFF_P_} SDFHx3_ASAP7_75t_R SDFHx3_ASAP7_75t_SL
swap {u_output.ob_wdata\[25\]$_DFF_P_} SDFHx3_ASAP7_75t_R SDFHx3_ASAP7_75t_SL
swap {u_output.ob_wdata\[26\]$_DFF_P_} SDFHx3_ASAP7_75t_R SDFHx3_ASAP7_75t_SL
swap {u_output.ob_wdata\[27\]$_DFF_P_} SDFHx3_ASAP7_75t_R SDFHx3_ASAP7_75t_SL
swap {u_output.ob_wdata\[28\]$_DFF_P_} SDFHx3_ASAP7_75t_R SDFHx3_ASAP7_75t_SL
swap {u_output.ob_wdata\[30\]$_DFF_P_} SDFHx2_ASAP7_75t_R SDFHx2_ASAP7_75t_SL
swap {u_output.ob_wdata\[34\]$_DFF_P_} SDFHx2_ASAP7_75t_R SDFHx2_ASAP7_75t_SL
swap {u_output.ob_wdata\[35\]$_DFF_P_} SDFHx2_ASAP7_75t_R SDFHx2_ASAP7_75t_SL
swap {u_output.ob_wdata\[37\]$_DFF_P_} SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_SL
swap {u_output.ob_wdata\[38\]$_DFF_P_} SDFHx2_ASAP7_75t_R SDFHx2_ASAP7_75t_SL
swap {u_output.u_reinterp.column_store_q\[575\]$_DFFE_PP_} SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_SL
swap {u_output.u_reinterp.gen_horizontal_list\[0\].gen_horizontal_lane\[0\].u_filter.pair_q\[0\]\[15\]$_DFF_P_} SDFHx2_ASAP7_75t_R SDFHx2_ASAP7_75t_SL
swap {u_output.u_reinterp.gen_horizontal_list\[0\].gen_horizontal_lane\[1\].u_filter.pair_q\[0\]\[16\]$_DFF_P_} SDFHx3_ASAP7_75t_L SDFHx3_ASAP7_75t_SL
swap {u_output.u_reinterp.gen_horizontal_list\[0\].gen_horizontal_lane\[1\].u_filter.pair_q\[0\]\[17\]$_DFF_P_} SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_SL
swap {u_output.u_reinterp.gen_horizontal_list\[0\].gen_horizontal_lane\[2\].u_filter.pair_q\[2\]\[16\]$_DFF_P_} SDFHx2_ASAP7_75t_R SDFHx2_ASAP7_75t_SL
swap {u_output.u_reinterp.gen_horizontal_list\[0\].gen_horizontal_lane\[2\].u_filter.pair_q\[2\]\[17\]$_DFF_P_} SDFHx2_ASAP7_75t_R SDFHx2_ASAP7_75t_SL
swap {u_output.u_reinterp.gen_horizontal_list\[1\].gen_horizontal_lane\[2\].u_filter.pair_q\[0\]\[17\]$_DFF_P_} SDFHx4_ASAP7_75t_R SDFHx4_ASAP7_75t_SL
swap {u_output.u_reinterp.gen_horizontal_list\[1\].gen_horizontal_lane\[2\].u_filter.pair_q\[2\]\[16\]$_DFF_P_} SDFHx2_ASAP7_75t_R SDFHx2_ASAP7_75t_SL
swap {u_output.u_reinterp.gen_horizontal_list\[1\].gen_horizontal_lane\[2\].u_filter.pair_q\[2\]\[17\]$_DFF_P_} SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_SL
swap {u_output.u_reinterp.gen_horizontal_list\[1\].gen_horizontal_lane\[3\].u_filter.pair_q\[2\]\[15\]$_DFF_P_} SDFHx2_ASAP7_75t_R SDFHx2_ASAP7_75t_SL
swap {u_output.u_reinterp.gen_vertical_list\[0\].gen_vertical_lane\[0\].u_filter.pair_q\[0\]\[22\]$_DFF_P_} SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_SL
swap {u_output.u_reinterp.gen_vertical_list\[0\].gen_vertical_lane\[0\].u_filter.pair_q\[2\]\[20\]$_DFF_P_} SDFHx3_ASAP7_75t_R SDFHx3_ASAP7_75t_SL
swap {u_output.u_reinterp.gen_vertical_list\[0\].gen_vertical_lane\[0\].u_filter.pair_q\[2\]\[21\]$_DFF_P_} SDFHx3_ASAP7_75t_L SDFHx3_ASAP7_75t_SL
swap {u_output.u_reinterp.gen_vertical_list\[0\].gen_vertical_lane\[0\].u_filter.pair_q\[3\]\[19\]$_DFF_P_} SDFHx3_ASAP7_75t_R SDFHx3_ASAP7_75t_SL
swap {u_output.u_reinterp.gen_vertical_list\[0\].gen_vertical_lane\[0\].u_filter.pair_q\[3\]\[22\]$_DFF_P_} SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_SL
swap {u_output.u_reinterp.gen_vertical_list\[0\].gen_vertical_lane\[1\].u_filter.pair_q\[0\]\[20\]$_DFF_P_} SDFHx3_ASAP7_75t_L SDFHx3_ASAP7_75t_SL
swap {u_output.u_reinterp.gen_vertical_list\[0\].gen_vertical_lane\[1\].u_filter.pair_q\[0\]\[22\]$_DFF_P_} SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_SL
swap {u_output.u_reinterp.gen_vertical_list\[0\].gen_vertical_lane\[1\].u_filter.pair_q\[2\]\[20\]$_DFF_P_} SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_SL
swap {u_output.u_reinterp.gen_vertical_list\[0\].gen_vertical_lane\[2\].u_filter.pair_q\[0\]\[20\]$_DFF_P_} SDFHx2_ASAP7_75t_R SDFHx2_ASAP7_75t_SL
swap {u_output.u_reinterp.gen_vertical_list\[0\].gen_vertical_lane\[2\].u_filter.pair_q\[0\]\[21\]$_DFF_P_} SDFHx3_ASAP7_75t_R SDFHx3_ASAP7_75t_SL
swap {u_output.u_reinterp.gen_vertical_list\[0\].gen_vertical_lane\[2\].u_filter.pair_q\[0\]\[22\]$_DFF_P_} SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_SL
swap {u_output.u_reinterp.gen_vertical_list\[0\].gen_vertical_lane\[2\].u_filter.pair_q\[1\]\[19\]$_DFF_P_} SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_SL
swap {u_output.u_reinterp.gen_vertical_list\[0\].gen_vertical_lane\[2\].u_filter.pair_q\[2\]\[19\]$_DFF_P_} SDFHx3_ASAP7_75t_R SDFHx3_ASAP7_75t_SL
swap {u_output.u_reinterp.gen_vertical_list\[0\].gen_vertical_lane\[3\].u_filter.pair_q\[2\]\[20\]$_DFF_P_} SDFHx3_ASAP7_75t_R SDFHx3_ASAP7_75t_SL
swap {u_output.u_reinterp.gen_vertical_list\[1\].gen_vertical_lane\[0\].u_filter.pair_q\[1\]\[21\]$_DFF_P_} SDFHx2_ASAP7_75t_R SDFHx2_ASAP7_75t_SL
swap {u_output.u_reinterp.gen_vertical_list\[1\].gen_vertical_lane\[0\].u_filter.pair_q\[1\]\[22\]$_DFF_P_} SDFHx2_ASAP7_75t_R SDFHx2_ASAP7_75t_SL
swap {u_output.u_reinterp.gen_vertical_list\[1\].gen_vertical_lane\[0\].u_filter.pair_q\[2\]\[19\]$_DFF_P_} SDFHx2_ASAP7_75t_R SDFHx2_ASAP7_75t_SL
swap {u_output.u_reinterp.gen_vertical_list\[1\].gen_vertical_lane\[0\].u_filter.pair_q\[2\]\[20\]$_DFF_P_} SDFHx2_ASAP7_75t_R SDFHx2_ASAP7_75t_SL
swap {u_output.u_reinterp.gen_vertical_list\[1\].gen_vertical_lane\[1\].u_filter.pair_q\[0\]\[20\]$_DFF_P_} SDFHx2_ASAP7_75t_R SDFHx2_ASAP7_75t_SL
swap {u_output.u_reinterp.gen_vertical_list\[1\].gen_vertical_lane\[2\].u_filter.pair_q\[0\]\[20\]$_DFF_P_} SDFHx2_ASAP7_75t_R SDFHx2_ASAP7_75t_SL
swap {u_output.u_reinterp.gen_vertical_list\[1\].gen_vertical_lane\[2\].u_filter.pair_q\[2\]\[20\]$_DFF_P_} SDFHx2_ASAP7_75t_R SDFHx2_ASAP7_75t_SL
swap {u_output.u_reinterp.gen_vertical_list\[1\].gen_vertical_lane\[3\].u_filter.pair_q\[0\]\[22\]$_DFF_P_} SDFHx2_ASAP7_75t_R SDFHx2_ASAP7_75t_SL
swap {u_output.u_reinterp.gen_vertical_list\[1\].gen_vertical_lane\[3\].u_filter.pair_q\[2\]\[22\]$_DFF_P_} SDFHx4_ASAP7_75t_R SDFHx4_ASAP7_75t_SL
swap {u_solver.af_high_q\[22\]$_DFF_P_} SDFHx3_ASAP7_75t_R SDFHx3_ASAP7_75t_SL
swap {u_solver.af_high_q\[23\]$_DFF_P_} SDFHx3_ASAP7_75t_R SDFHx3_ASAP7_75t_SL
swap {u_solver.af_low_q\[17\]$_DFF_P_} SDFHx3_ASAP7_75t_R SDFHx3_ASAP7_75t_SL
swap {u_solver.af_low_q\[19\]$_DFF_P_} SDFHx3_ASAP7_75t_R SDFHx3_ASAP7_75t_SL
swap {u_solver.af_low_q\[23\]$_DFF_P_} SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_SL
swap {u_solver.bb_low_q\[19\]$_DFF_P_} SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_SL
swap {u_solver.be_high_q\[22\]$_DFF_P_} SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_SL
swap {u_solver.bf_high_q\[20\]$_DFF_P_} SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_SL
swap {u_solver.bf_high_q\[22\]$_DFF_P_} SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_SL
swap {u_solver.ce_high_q\[22\]$_DFF_P_} SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_SL
swap {u_solver.ce_high_q\[23\]$_DFF_P_} SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_SL
swap {u_solver.ce_low_q\[21\]$_DFF_P_} SDFHx2_ASAP7_75t_R SDFHx2_ASAP7_75t_SL
swap {u_solver.lambda_q\[7\]$_DFF_P_} SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_SL
swap {u_solver.x_high_q\[34\]$_DFF_P_} SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_SL
swap {u_solver.x_high_q\[35\]$_DFF_P_} SDFHx3_ASAP7_75t_R SDFHx3_ASAP7_75t_SL
swap {u_solver.x_low_q\[28\]$_DFF_P_} SDFHx3_ASAP7_75t_R SDFHx3_ASAP7_75t_SL
swap {u_solver.y_high_q\[29\]$_DFF_P_} SDFHx2_ASAP7_75t_R SDFHx2_ASAP7_75t_SL
swap {u_solver.y_high_q\[31\]$_DFF_P_} SDFHx3_ASAP7_75t_R SDFHx3_ASAP7_75t_SL
swap {u_solver.y_high_q\[33\]$_DFF_P_} SDFHx3_ASAP7_75t_R SDFHx3_ASAP7_75t_SL
swap {u_solver.y_high_q\[35\]$_DFF_P_} SDFHx3_ASAP7_75t_R SDFHx3_ASAP7_75t_SL
swap {u_solver.y_high_q\[37\]$_DFF_P_} SDFHx2_ASAP7_75t_R SDFHx2_ASAP7_75t_SL
swap {u_solver.y_high_q\[38\]$_DFF_P_} SDFHx3_ASAP7_75t_R SDFHx3_ASAP7_75t_SL
swap {u_solver.y_low_q\[18\]$_DFF_P_} SDFHx3_ASAP7_75t_R SDFHx3_ASAP7_75t_SL
swap {u_solver.y_low_q\[26\]$_DFF_P_} SDFHx3_ASAP7_75t_R SDFHx3_ASAP7_75t_SL
swap {u_solver.y_low_q\[28\]$_DFF_P_} SDFHx2_ASAP7_75t_R SDFHx2_ASAP7_75t_SL
swap {u_solver.y_low_q\[29\]$_DFF_P_} SDFHx2_ASAP7_75t_R SDFHx2_ASAP7_75t_SL
swap {u_solver.y_low_q\[30\]$_DFF_P_} SDFHx3_ASAP7_75t_R SDFHx3_ASAP7_75t_SL
swap {u_solver.y_low_q\[31\]$_DFF_P_} SDFHx3_ASAP7_75t_R SDFHx3_ASAP7_75t_SL
swap rebuffer5061 BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL
swap rebuffer5085 INVx3_ASAP7_75t_SL INVx4_ASAP7_75t_SL
swap rebuffer7368 INVx8_ASAP7_75t_SL INVx11_ASAP7_75t_SL
swap rebuffer7475 INVx8_ASAP7_75t_SL INVx11_ASAP7_75t_SL
swap rebuffer8011 BUFx5_ASAP7_75t_R BUFx5_ASAP7_75t_SL
swap rebuffer10955 INVx8_ASAP7_75t_SL INVx11_ASAP7_75t_SL
swap rebuffer10967 INVx3_ASAP7_75t_SL INVx4_ASAP7_75t_SL
swap rebuffer10988 BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL
swap clkbuf_leaf_17__016557_ BUFx16f_ASAP7_75t_L BUFx12_ASAP7_75t_L
swap clkbuf_leaf_21__016557_ BUFx12f_ASAP7_75t_L BUFx6f_ASAP7_75t_L
swap clkbuf_leaf_105__016551_ BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L
swap rebuffer14921 INVx6_ASAP7_75t_SL INVx8_ASAP7_75t_SL
swap remap15143 OA21x2_ASAP7_75t_L OA21x2_ASAP7_75t_SL
swap remap15177 MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_SL
swap remap15217 AND2x2_ASAP7_75t_SL AND2x4_ASAP7_75t_SL
swap rebuffer15914 INVx1_ASAP7_75t_SL INVx2_ASAP7_75t_SL
swap rebuffer19737 INVx6_ASAP7_75t_SL INVx8_ASAP7_75t_SL
swap rebuffer19764 INVx8_ASAP7_75t_SL INVx13_ASAP7_75t_SL
swap rebuffer20341 INVx1_ASAP7_75t_R INVx1_ASAP7_75t_SL
swap rebuffer23788 INVx6_ASAP7_75t_SL INVx8_ASAP7_75t_SL
swap rebuffer23793 INVx2_ASAP7_75t_SL INVx4_ASAP7_75t_SL
swap rebuffer23794 INVx4_ASAP7_75t_SL INVx6_ASAP7_75t_SL
swap rebuffer23795 INVx6_ASAP7_75t_SL INVx11_ASAP7_75t_SL
swap rebuffer23796 INVx3_ASAP7_75t_L INVx3_ASAP7_75t_SL
swap rebuffer23797 INVx3_ASAP7_75t_SL INVx4_ASAP7_75t_SL
swap rebuffer23802 INVx2_ASAP7_75t_SL INVx3_ASAP7_75t_SL
swap remap23820 OA222x2_ASAP7_75t_L OA222x2_ASAP7_75t_SL
swap rebuffer28837 BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL
swap rebuffer28905 INVx4_ASAP7_75t_L INVx4_ASAP7_75t_SL
swap rebuffer29243 INVx2_ASAP7_75t_SL INVx3_ASAP7_75t_SL
