run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,placed_cells
trial6,placed,-1.354,-213.700,-0.274,4310,n/a,1821296,60521
close1,placed,-2.844,-68.737,-0.277,1631,n/a,1886134,66367
close2,placed,0.229,0.000,-0.281,3076,n/a,1929037,71257
close3,placed,0.658,0.000,-0.281,486,n/a,1918299,69805
be1.1,global route,-0.187,-0.620,-1.147,7396,n/a,2001283,77517
be1.2,gds,0.199,0.000,0.096,3304,0,1992599,n/a
be1.3,gds,0.285,0.000,0.068,3383,0,2054976,n/a
be1.4,gds,0.302,0.000,0.068,4165,0,n/a,n/a
be1.5,gds,0.302,0.000,0.150,4165,0,n/a,n/a
be1.6,gds,0.819,0.000,0.150,2352,0,2051082,77770
be1.7,gds,0.576,0.000,0.150,2092,0,2053761,77959
be2.1,global route,-0.742,-82.718,-0.039,2764,n/a,n/a,81503
be2.2,gds,0.552,0.000,0.150,3388,0,2080599,80704
gnss_acq,gds,0.253,0.000,0.129,3388,0,2080599,80704
sc1,gds,0.734,0.000,0.150,2573,0,n/a,n/a
sc2,gds,0.494,0.000,0.150,2913,0,n/a,n/a
sc3,gds,0.640,0.000,0.150,2630,0,n/a,n/a
sc4,gds,0.640,0.000,0.150,2630,0,n/a,n/a
sc5,gds,0.311,0.000,0.150,2745,0,n/a,n/a
sc6,gds,0.551,0.000,0.150,2630,0,n/a,n/a
sc7,gds,0.352,0.000,0.150,n/a,0,n/a,n/a
sc8,gds,0.608,0.000,0.150,n/a,0,n/a,n/a
sc9,gds,0.569,0.000,0.146,2028,0,2091293,72089
ck1,gds,0.569,0.000,0.146,2028,0,2091308,72089
ck2,gds,0.505,0.000,0.150,2805,0,2151736,72089
ck3,gds,0.526,0.000,0.150,3126,0,2165718,72089
rc1,gds,0.121,0.000,0.073,2028,0,2053528,72089
sp1,gds,0.562,0.000,0.148,1858,0,2094568,72840
sp2,gds,0.322,0.000,0.080,1363,0,2056346,71894
sp3,gds,0.278,0.000,0.072,3804,0,2106266,71894
pc1,route,0.569,0.000,0.146,2028,0,n/a,72089
pc2,gds,0.511,0.000,0.150,1658,0,n/a,71839
pc3,route,0.417,0.000,0.149,735,0,n/a,72361
pc4,route,0.611,0.000,0.150,564,0,n/a,72225
pc5,route,0.664,0.000,0.150,453,0,n/a,71885
pc6,route,0.523,0.000,0.150,271,0,n/a,70301
pc7,gds,0.523,0.000,0.150,271,0,n/a,70301
pc8,route,0.541,0.000,0.150,231,0,n/a,70251
pc9,floorplan,n/a,n/a,n/a,n/a,n/a,n/a,n/a
pc10,route,-2.132,-653.446,0.065,102,0,n/a,70256
pc11,gds,0.541,0.000,0.150,231,0,n/a,70251
pc12,floorplan,n/a,n/a,n/a,n/a,n/a,n/a,n/a
pc13,floorplan,n/a,n/a,n/a,n/a,n/a,n/a,n/a
pc14,placed,n/a,n/a,n/a,n/a,n/a,n/a,n/a
pc15,gds,0.616,0.000,0.150,614,0,n/a,70374
pc16,groute,-10.628,-445.394,-0.208,1476,n/a,n/a,71648
pc17,groute,-0.740,-2.055,-0.037,445,n/a,n/a,70518
pc18,groute,0.198,0.000,-0.057,1243,n/a,n/a,72151
pc19,groute,0.007,0.000,-0.205,2581,n/a,n/a,71175
fd1,gds,n/a,n/a,n/a,n/a,n/a,n/a,n/a
it1,gds,0.288,0.000,0.079,1262,0,2053441,71370
it2,gds,0.280,0.000,0.068,3335,0,2103602,71370
it3,gds,0.085,0.000,0.060,2199,0,2133817,71485
it4,gds,0.141,0.000,0.066,923,0,2061699,71485
it5,gds,0.093,0.000,0.071,934,0,2074896,72605
it6,gds,0.131,0.000,0.065,2031,0,2138972,72605
ex1,gds,0.464,0.000,0.066,981,0,2089268,73817
ex2,gds,0.621,0.000,0.078,1469,0,2071271,73102
ex3,gds,0.135,0.000,0.070,900,0,2092620,73813
ex4,gds,0.086,0.000,0.078,2914,0,2173767,73813
ex5,gds,0.351,0.000,0.064,1524,0,2084966,73531
ex6,gds,0.705,0.000,0.082,1564,0,2072612,73382
ex7,route,0.600,0.000,0.085,644,0,n/a,73579
cl1,gds,0.705,0.000,0.082,1564,0,2072612,73382
rl1,gds,0.705,0.000,0.082,1564,0,2072612,73382
g1,groute,-0.760,n/a,n/a,657,n/a,n/a,n/a
g2,groute,0.072,n/a,n/a,757,n/a,n/a,n/a
g3,groute,0.295,n/a,n/a,621,n/a,n/a,n/a
g4,groute,0.038,n/a,n/a,567,n/a,n/a,n/a
g5,groute,0.084,n/a,n/a,577,n/a,n/a,n/a
g6,gds,0.590,n/a,n/a,440,n/a,n/a,n/a
s1,groute,-0.061,n/a,n/a,415,n/a,n/a,n/a
s2,groute,-0.012,n/a,n/a,294,n/a,n/a,n/a
s3,route,0.597,n/a,0.075,219,0,n/a,n/a
s4,route,0.124,n/a,n/a,95,n/a,n/a,n/a
s5,groute,-0.515,n/a,n/a,136,n/a,n/a,n/a
s6,route,0.325,n/a,n/a,194,n/a,n/a,n/a
s7,groute,0.076,n/a,n/a,219,n/a,n/a,n/a
s8,groute,0.278,0.000,-0.209,525,n/a,n/a,n/a
cl2,gds,0.597,0.000,0.075,219,0,2079456,n/a
c1,gds,0.630,0.000,0.082,238,n/a,n/a,n/a
cl3,gds,0.630,0.000,0.082,238,0,2072298,n/a
c2,gds,0.593,0.000,0.068,274,0,2072119,n/a
cl4,gds,0.593,0.000,0.068,274,0,2072119,n/a
c3,gds,-1.774,-51.215,0.063,248,0,n/a,n/a
c4,gds,0.571,0.000,0.068,274,0,2072177,n/a
cl5,gds,0.571,0.000,0.068,274,0,2072177,73378
rl2,gds,0.571,0.000,0.068,274,0,2072177,73378
cl6,gds,0.571,0.000,0.068,274,0,2072177,73378
e1,gds,0.285,0.000,0.068,274,0,2072177,73378
e2,gds,0.549,0.000,0.068,274,0,2072177,73378
e3,gds,0.192,0.000,0.068,274,0,2072177,73378
e4,gds,0.533,0.000,0.068,274,0,2072177,73378
ec1,gds,0.528,0.000,0.066,274,0,2072177,73378
cl7,gds,0.528,0.000,0.066,274,0,2072177,73378
rl3,gds,0.528,0.000,0.066,274,0,2072177,73378
r1,placed,0.231,0.000,n/a,n/a,n/a,1961535,71667
r2,gds,0.590,0.000,-0.011,292,0,2074871,71566
r3,gds,0.590,0.000,0.082,292,0,2074886,71566
r4,route,0.572,0.000,0.068,352,0,n/a,71528
r5,gds,0.599,0.000,0.059,301,0,2082308,71670
r6,route,0.166,0.000,0.082,286,0,n/a,71463
t1,placed,0.295,0.000,n/a,n/a,n/a,1971840,73387
t2,finish,0.250,0.000,0.070,381,0,2076649,73421
t3,finish,0.571,0.000,0.068,274,0,2072177,73378
t4,gds,0.250,0.000,0.070,381,0,2076649,73421
t5,finish,0.250,0.000,0.070,381,0,2076649,73421
t6,gds,0.560,0.000,0.087,293,0,2066031,73374
o1,route,0.569,0.000,0.082,344,0,n/a,73381
o2,route,0.555,0.000,0.069,107,0,n/a,70922
o3,groute,-1.216,-13.703,-0.058,90,n/a,n/a,70548
o4,route,-0.880,-1.125,0.073,68,0,n/a,70137
o5,route,0.681,0.000,0.078,60,0,n/a,69962
o6,route,0.261,0.000,0.077,78,0,n/a,70095
o7,floorplan,n/a,n/a,n/a,n/a,n/a,n/a,n/a
o8,route,0.579,0.000,0.079,47,0,n/a,69633
o9,finish,0.599,0.000,0.065,18,0,2020584,69325
o10,route,0.649,0.000,0.068,24,0,n/a,69477
o11,route,0.740,0.000,0.079,23,0,n/a,69582
o12,finish,0.576,0.000,0.078,21,0,2010981,69465
o13,route,0.585,0.000,0.080,23,0,n/a,69396
o14,route,0.573,0.000,0.087,15,0,n/a,69555
o15,finish,0.606,0.000,0.069,11,0,2008738,69667
o16,route,0.592,0.000,0.075,14,0,n/a,69617
o17,route,0.590,0.000,0.082,14,0,n/a,69406
o18,route,0.575,0.000,0.090,12,0,n/a,69459
o19,groute,0.078,0.000,0.055,78,n/a,n/a,69917
o20,route,-0.298,-1.819,0.068,77,0,n/a,69269
o21,route,0.791,0.000,0.061,25,0,n/a,69840
bench1,gds,0.569,0.000,0.037,344,0,2083874,73381
o22,route,0.681,0.000,0.082,11,0,n/a,68038
o23,route,0.658,0.000,0.067,15,0,n/a,67963
i1,gds,0.632,0.000,0.086,171,0,2062885,71968
i2,gds,0.681,0.000,0.082,11,0,2012829,68044
cl8,gds,0.681,0.000,0.082,11,0,2012829,68044
rl4,gds,0.681,0.000,0.082,11,0,2012829,68044
p0,gds,0.681,0.000,0.082,11,0,2012829,68044
p1,gds,0.733,0.000,0.074,9,0,2000590,63578
p2,gds,0.615,0.000,0.081,3,0,1992837,63566
p3,placed,0.121,0.000,n/a,n/a,n/a,1889463,63566
p4,placed,0.184,0.000,n/a,n/a,n/a,1901271,65176
p5,gds,0.576,0.000,0.068,14,0,1995598,66054
p6,gds,0.615,0.000,0.081,3,0,1992837,63566
p7,gds,0.612,0.000,0.074,5,0,1997708,63769
p8,gds,0.598,0.000,0.087,4,0,1995732,65958
k1,cts,0.942,0.000,0.021,n/a,n/a,n/a,68044
k2,cts,0.942,0.000,0.050,n/a,n/a,n/a,68044
k3,gds,0.624,0.000,0.070,9,0,2000490,68044
nd1,groute,n/a,n/a,n/a,8,n/a,n/a,68044
ld1,gds,0.643,0.000,0.083,12,0,n/a,n/a
ld2,gds,0.602,0.000,0.084,12,0,n/a,n/a
lp1,cts,0.968,0.000,0.053,n/a,n/a,1988235,63788
sp1,cts,0.413,0.000,0.034,n/a,n/a,1986025,65892
sp2,cts,0.366,0.000,0.053,n/a,n/a,1986573,63759
kc1,cts,1.067,0.000,0.070,n/a,n/a,1983594,63788
kc2,cts,0.930,0.000,0.054,n/a,n/a,1977893,63788
fa,gds,0.595,0.000,0.079,3,0,1984164,66057
fb,gds,0.586,0.000,0.079,1,0,1982879,66057
fc,gds,0.902,0.000,0.048,3,0,2007241,65958
fd,gds,0.595,0.000,0.067,3,0,1993385,65909
fe,gds,0.570,0.000,0.053,3,0,2003741,66057
g0,gds,0.902,0.000,0.048,3,0,2007241,65958
g1,gds,0.617,0.000,0.085,1,0,1976097,65958
g2,gds,0.572,0.000,0.061,4,0,1997229,65958
rc1,gds,0.572,0.000,0.061,4,0,1997229,65958
rc2,route,0.574,0.000,0.061,4,0,n/a,65958
t1,gds,0.571,0.000,0.062,4,0,1993488,65958
t2,gds,0.582,0.000,0.062,4,0,1997436,65958
rc3,gds,0.582,0.000,0.062,4,0,1997436,65958
rl5,gds,0.582,0.000,0.062,4,0,1997436,65958
h0,gds,0.172,0.000,0.062,4,0,1997436,65958
h1,gds,0.566,0.000,0.073,8,0,2000341,65731
h2,cts,n/a,n/a,n/a,n/a,n/a,n/a,n/a
h4,place,-0.938,-17.092,n/a,n/a,n/a,1920731,67333
h3,gds,0.552,0.000,0.066,8,0,2019539,66758
h5,gds,0.490,0.000,0.041,19,0,2021833,66772
h6,gds,0.204,0.000,0.046,12,0,2020397,66772
h7,gds,0.310,0.000,0.002,11,0,2032826,66758
h_reset,gds,0.566,0.000,0.073,8,0,2000341,65731
h_reset_hold,gds,0.552,0.000,0.072,6,0,1999588,65964
h_fill,gds,n/a,n/a,n/a,n/a,n/a,n/a,n/a
h8,gds,0.552,0.000,0.072,6,0,1999588,65964
h9,gds,0.554,0.000,0.072,10,0,2008647,66813
hc1,gds,0.552,0.000,0.072,6,0,1999588,65964
h10,gds,0.332,0.000,0.072,5,0,2012051,66164
hr1,gds,0.552,0.000,0.072,6,0,1999588,65964
m1,gds,0.515,0.000,0.066,8,0,1997436,65958
m2,gds,0.521,0.000,0.066,8,0,1997075,65958
m3,route,n/a,n/a,n/a,8,n/a,n/a,65958
m4,gds,0.521,0.000,0.066,8,0,1997075,65958
m5,gds,0.554,0.000,0.066,8,0,1997554,65958
mc1,gds,0.554,0.000,0.066,8,0,1997554,65958
m6,fill,0.554,0.000,0.066,8,0,1997554,65958
m7,fill,0.554,0.000,0.066,8,0,1997554,65958
m8,fill,0.554,0.000,0.066,8,0,1997554,65958
m9,fill,0.554,0.000,0.066,8,0,1997554,65958
m10,fill,0.554,0.000,0.066,8,0,1997554,65958
mc2,gds,0.554,0.000,0.066,8,0,1997554,65958
mr1,gds,0.554,0.000,0.066,8,0,1997554,65958
