run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
010,brotli_encoder,place,-217.6,-4314.2,4.7,n/a,n/a,n/a,n/a,provisional engine abstract with the engine's port budgets as arcs; no port bands (010_top_first_placement.rst)
011,brotli_encoder,place,-644.2,-807208.5,3.0,n/a,n/a,n/a,n/a,provisional abstract; port regions over the whole west and east strips; the placer kept every other cell out of them
012,brotli_encoder,place,-140.7,-1125.5,-2.3,n/a,n/a,n/a,n/a,provisional abstract; 5 um port bands
013,brotli_encoder,place,-794.2,-264068.9,3.6,n/a,n/a,n/a,n/a,provisional abstract; bands; reset net and handshake gates held as synthesized; dropped
014,brotli_encoder,place,-488.4,-30979.6,-5.3,n/a,n/a,n/a,n/a,provisional abstract; bands; handshake gates held as synthesized; dropped
015,brotli_encoder,place,-35.5,-245.0,19.3,n/a,n/a,8107.5,63077,engine views from the engine's placement; bands; top RTL of 38385 synthesized cells
016,brotli_encoder,place,-123.6,-593.2,36.2,n/a,n/a,8768.2,66299,engine views; no port bands; top RTL of 39254 synthesized cells
017,brotli_encoder,place,-30.7,-65.5,24.3,n/a,n/a,8888.4,66815,engine views; bands; same RTL as 016
018,brotli_encoder,place,-51.8,-335.8,32.6,n/a,n/a,8874.8,67066,as 017 with clk on the centre line of the placed middle channel (0.03 um higher)
019,brotli_encoder,place,-92.3,-1032.3,32.4,n/a,n/a,8911.0,67689,committed top RTL and flow on the current engine views; the scan swap leaves the port bands empty (019_top_port_timing.rst)
020,brotli_encoder,place,40.0,0.0,19.2,n/a,n/a,9179.8,69815,per-edge reset copies; engine reports and gate enable registered on the top's side; ingress ready restructured; bands still empty
021,brotli_encoder,place,30.4,0.0,26.7,n/a,n/a,9468.5,72235,as 020 with the scan swap before the port bands are drawn; bands hold their 2268 port registers
