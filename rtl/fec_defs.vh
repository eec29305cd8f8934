// Lane sizing shared by the lane and the configuration's legality check
`define FEC_CHIEN_POSITIONS 4

// Largest trial count whose passes fit the lane's time at n = 255, T = 16
`define FEC_TRIALS_MAX(positions) (((positions) >= 4) ? 3 : ((positions) == 3) ? 2 : 1)
