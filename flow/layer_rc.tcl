# Written by scripts/fit_layer_rc.py from the routed fec_top and fec_lane of run r10 and the sign-off SPEFs
# Resistance in kOhm/um (cuts: kOhm) and capacitance in pF/um, as set_layer_rc takes them,
# fitted per level and corner to the extraction of the routed signal nets (clock nets left out)

# fec_top: too little wire on Metal1 TopMetal1 TopMetal2 TopVia1 TopVia2 for a fit, so these keep the kit's value (the LEF's where the kit has none) times the SPEF unit of the corner
set layer_rc(fec_top,slow) {Metal1 {res 8.54576e-03 cap 1.12000e-10} Metal2 {res 4.46913e-04 cap 1.52977e-04} Metal3 {res 4.41044e-04 cap 2.15961e-04} Metal4 {res 4.39690e-04 cap 1.66855e-04} Metal5 {res 4.39952e-04 cap 2.28385e-04} TopMetal1 {res 1.28049e-05 cap 1.24152e-04} TopMetal2 {res 7.25000e-06 cap 1.00867e-04}}
set via_rc(fec_top,slow) {Via1 {res 2.00790e-02} Via2 {res 2.00262e-02} Via3 {res 2.00733e-02} Via4 {res 2.00942e-02} TopVia1 {res 4.00000e-04} TopVia2 {res 2.20000e-04}}
set layer_rc(fec_top,typ) {Metal1 {res 8.54576e-03 cap 1.00000e-10} Metal2 {res 4.46913e-04 cap 1.36587e-04} Metal3 {res 4.41044e-04 cap 1.92822e-04} Metal4 {res 4.39690e-04 cap 1.48978e-04} Metal5 {res 4.39952e-04 cap 2.03915e-04} TopMetal1 {res 1.28049e-05 cap 1.10850e-04} TopMetal2 {res 7.25000e-06 cap 9.00600e-05}}
set via_rc(fec_top,typ) {Via1 {res 2.00790e-02} Via2 {res 2.00262e-02} Via3 {res 2.00733e-02} Via4 {res 2.00942e-02} TopVia1 {res 4.00000e-04} TopVia2 {res 2.20000e-04}}
set layer_rc(fec_top,fast) {Metal1 {res 8.54576e-03 cap 8.80000e-11} Metal2 {res 4.46913e-04 cap 1.20196e-04} Metal3 {res 4.41044e-04 cap 1.69683e-04} Metal4 {res 4.39690e-04 cap 1.31100e-04} Metal5 {res 4.39952e-04 cap 1.79445e-04} TopMetal1 {res 1.28049e-05 cap 9.75476e-05} TopMetal2 {res 7.25000e-06 cap 7.92528e-05}}
set via_rc(fec_top,fast) {Via1 {res 2.00790e-02} Via2 {res 2.00262e-02} Via3 {res 2.00733e-02} Via4 {res 2.00942e-02} TopVia1 {res 4.00000e-04} TopVia2 {res 2.20000e-04}}

# fec_lane: too little wire on Metal1 TopMetal1 TopMetal2 TopVia1 TopVia2 for a fit, so these keep the kit's value (the LEF's where the kit has none) times the SPEF unit of the corner
set layer_rc(fec_lane,slow) {Metal1 {res 8.54576e-03 cap 1.12000e-10} Metal2 {res 4.48175e-04 cap 1.57750e-04} Metal3 {res 4.42379e-04 cap 2.19708e-04} Metal4 {res 4.39603e-04 cap 1.79572e-04} Metal5 {res 4.39099e-04 cap 1.41676e-04} TopMetal1 {res 1.28049e-05 cap 1.24152e-04} TopMetal2 {res 7.25000e-06 cap 1.00867e-04}}
set via_rc(fec_lane,slow) {Via1 {res 2.00758e-02} Via2 {res 2.00166e-02} Via3 {res 2.00665e-02} Via4 {res 2.00812e-02} TopVia1 {res 4.00000e-04} TopVia2 {res 2.20000e-04}}
set layer_rc(fec_lane,typ) {Metal1 {res 8.54576e-03 cap 1.00000e-10} Metal2 {res 4.48175e-04 cap 1.40848e-04} Metal3 {res 4.42379e-04 cap 1.96168e-04} Metal4 {res 4.39603e-04 cap 1.60332e-04} Metal5 {res 4.39099e-04 cap 1.26496e-04} TopMetal1 {res 1.28049e-05 cap 1.10850e-04} TopMetal2 {res 7.25000e-06 cap 9.00600e-05}}
set via_rc(fec_lane,typ) {Via1 {res 2.00758e-02} Via2 {res 2.00166e-02} Via3 {res 2.00665e-02} Via4 {res 2.00812e-02} TopVia1 {res 4.00000e-04} TopVia2 {res 2.20000e-04}}
set layer_rc(fec_lane,fast) {Metal1 {res 8.54576e-03 cap 8.80000e-11} Metal2 {res 4.48175e-04 cap 1.23947e-04} Metal3 {res 4.42379e-04 cap 1.72628e-04} Metal4 {res 4.39603e-04 cap 1.41092e-04} Metal5 {res 4.39099e-04 cap 1.11317e-04} TopMetal1 {res 1.28049e-05 cap 9.75476e-05} TopMetal2 {res 7.25000e-06 cap 7.92528e-05}}
set via_rc(fec_lane,fast) {Via1 {res 2.00758e-02} Via2 {res 2.00166e-02} Via3 {res 2.00665e-02} Via4 {res 2.00812e-02} TopVia1 {res 4.00000e-04} TopVia2 {res 2.20000e-04}}
