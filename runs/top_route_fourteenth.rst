=====================================================================
Fourteenth top run: four RTL mends and the PLL edge, both levels
=====================================================================

Four faults were found at the slice's ports and one in the PLL's timing views. Each was mended at its cause, the bank and the top were laid out again from synthesis on a new machine with an empty build folder, and both levels were signed off again. This record gives each fault, its cause and its mend, then the runs.

1 Faults and mends
==================

The following table gives each fault, what was seen at the ports, its cause and the mend, with the commit that made it.

=====================  ================================================  ================================================  =========
Fault                  Seen                                              Cause and mend                                    Commit
=====================  ================================================  ================================================  =========
Owner recall count     A release by an L2 that had acquired after an     The replay of an owner recall wrote C = 1, so     fe07a33
                       owner's release was taken as concurrent, and a    V - C no longer bounded the releaser's older
                       merged read returned that owner's older byte      dirty bytes. The replay writes C + 1 (15 stays
                                                                         15) when the releaser was an owner
Port 1 starved         Port 1 took no request for 2,800 cycles while     Lane 0 always took a bank's last credit. A turn   b55c100
                       port 0 asked one bank for more than it could      bit per bank passes at every contest for it
                       take, and a RELEASE of a flag was never
                       performed
Pull port at 0.8       pull_ready fell in 23 of 131 cycles during a      The pull credit loop is five cycles long and had  e52894a
                       burst of owner answers to one bank                four credits. Five credits
ECC reports lost       ECC_CORRECTED read 396 where 1,206 were due       One report of each kind a bank a cycle from a     c9521cb
                                                                         pending count of seven, against up to four
                                                                         words a lookup. 3-bit counts from each lookup,
                                                                         all eight banks added each cycle
PLL edge               The core clock mux saw a 0 ps edge (34.2 ps of    clk_out had no arc in the PLL's views. An arc     70e5400
                       AO22x2 delay at SS against 42.1 ps with 30 ps)    from ref_clk carries its 30 ps transition
=====================  ================================================  ================================================  =========

The other credit loops were checked against the rates that the documents give for them (request, response, reply and the port registers), by counting their registers and in a Verilator harness of the hubs and one bank. Only the pull loop fell short.
