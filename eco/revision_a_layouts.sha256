d5525219dea4331d03035f387b53fb7b3431d1b78de28ab24ee96fb39da9e472  build/bdof/flow/results/asap7/bdof/base/6_final.def
b4082b5e243ef0d5abc4a99d5030fad12ec0bb38fa47c36876080bb410580cf3  build/eco148/flow/results/asap7/bdof/eco148/6_final.def
1530304d7a7926dc5e95962f3da4b0793a219007e30b474c795805de400aaedb  build/eco152/flow/results/asap7/bdof/eco152/6_final.def
