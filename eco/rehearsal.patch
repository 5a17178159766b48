# Rehearsal of a metal-only fix that keeps the function: part of the fan-in cone of
# u_cfg.lag_clear_queued[12], the LAG_CLEAR write decode and the channel's queue bit, moves onto the
# spares of spare_cfg_01 (the decode, 2 to 18 um away) and spare_cfg_00 (the channel, about 10 um).
# Each base gate below gives its output net to spares of the same function and keeps its inputs, so
# it is left in place with its output open. Spares whose inputs stay on their tie net read a 0.
#
# commands:
#   use SPARE as CELL        SPARE takes (part of) the function of base cell CELL
#   net NAME                 a new net between two spares
#   connect INSTANCE/PIN NET the pin leaves its net (for a spare input, the tie net) for NET
#   disconnect INSTANCE/PIN  the pin is left open

# spare_cfg_01: the decode

# _077757_ AND2x2: _018017_ = _002445_ & _002446_
use spare_cfg_01_and2 as _077757_
disconnect _077757_/Y
connect spare_cfg_01_and2/A _002445_
connect spare_cfg_01_and2/B _002446_
connect spare_cfg_01_and2/Y _018017_

# _077763_ AO21x1: _018023_ = (_002448_ & _002450_) | _002449_, as AO22 with both B inputs on _002449_
use spare_cfg_01_ao22 as _077763_
disconnect _077763_/Y
connect spare_cfg_01_ao22/A1 _002448_
connect spare_cfg_01_ao22/A2 _002450_
connect spare_cfg_01_ao22/B1 _002449_
connect spare_cfg_01_ao22/B2 _002449_
connect spare_cfg_01_ao22/Y _018023_

# _077239_ INVx1: _017499_ = !_014482_
use spare_cfg_01_inv0 as _077239_
disconnect _077239_/Y
connect spare_cfg_01_inv0/A _014482_
connect spare_cfg_01_inv0/Y _017499_

# _091229_ INVx1: _032203_ = !_015839_
use spare_cfg_01_inv1 as _091229_
disconnect _091229_/Y
connect spare_cfg_01_inv1/A _015839_
connect spare_cfg_01_inv1/Y _032203_

# _077754_ OR4x1: _018014_ = _014397_ | _014398_ | _014399_ | _014400_, as NAND2 of two NOR2
use spare_cfg_01_nor2_0 as _077754_
use spare_cfg_01_nor2_1 as _077754_
use spare_cfg_01_nand2_0 as _077754_
net eco_rehearsal_or4_low
net eco_rehearsal_or4_high
disconnect _077754_/Y
connect spare_cfg_01_nor2_0/A _014397_
connect spare_cfg_01_nor2_0/B _014398_
connect spare_cfg_01_nor2_0/Y eco_rehearsal_or4_low
connect spare_cfg_01_nor2_1/A _014399_
connect spare_cfg_01_nor2_1/B _014400_
connect spare_cfg_01_nor2_1/Y eco_rehearsal_or4_high
connect spare_cfg_01_nand2_0/A eco_rehearsal_or4_low
connect spare_cfg_01_nand2_0/B eco_rehearsal_or4_high
connect spare_cfg_01_nand2_0/Y _018014_

# _077753_ AND2x2: _018013_ = _017500_ & _018012_, as NAND2 and AOI21 with all inputs on one net
use spare_cfg_01_nand2_1 as _077753_
use spare_cfg_01_aoi21 as _077753_
net eco_rehearsal_and2_n
disconnect _077753_/Y
connect spare_cfg_01_nand2_1/A _017500_
connect spare_cfg_01_nand2_1/B _018012_
connect spare_cfg_01_nand2_1/Y eco_rehearsal_and2_n
connect spare_cfg_01_aoi21/A1 eco_rehearsal_and2_n
connect spare_cfg_01_aoi21/A2 eco_rehearsal_and2_n
connect spare_cfg_01_aoi21/B eco_rehearsal_and2_n
connect spare_cfg_01_aoi21/Y _018013_

# _091230_ AND3x1: _032204_ = _017499_ & _032203_ & _018013_, as NAND3 and XOR2 with a 1 from the
# tie-high cell
use spare_cfg_01_nand3 as _091230_
use spare_cfg_01_xor2 as _091230_
use spare_cfg_01_tiehi
net eco_rehearsal_and3_n
net eco_rehearsal_one
disconnect _091230_/Y
connect spare_cfg_01_tiehi/H eco_rehearsal_one
connect spare_cfg_01_nand3/A _017499_
connect spare_cfg_01_nand3/B _032203_
connect spare_cfg_01_nand3/C _018013_
connect spare_cfg_01_nand3/Y eco_rehearsal_and3_n
connect spare_cfg_01_xor2/A eco_rehearsal_and3_n
connect spare_cfg_01_xor2/B eco_rehearsal_one
connect spare_cfg_01_xor2/Y _032204_

# _101941_ AND2x2: _043869_ = _018016_ & _032204_ = !(_018014_ | !_032204_), as AOI22 on _018014_ and
# the NAND3 output above. _018016_ is the inverse of _018014_ and fed only this gate, so its inverter
# _077756_ keeps its output but no live load.
use spare_cfg_01_aoi22 as _101941_
disconnect _101941_/Y
connect spare_cfg_01_aoi22/A1 _018014_
connect spare_cfg_01_aoi22/A2 _018014_
connect spare_cfg_01_aoi22/B1 eco_rehearsal_and3_n
connect spare_cfg_01_aoi22/B2 eco_rehearsal_and3_n
connect spare_cfg_01_aoi22/Y _043869_

# _114763_ NAND2x1: _057420_ = !(_017191_ & _043870_), as OAI22 with each pair on one net
use spare_cfg_01_oai22 as _114763_
disconnect _114763_/Y
connect spare_cfg_01_oai22/A1 _017191_
connect spare_cfg_01_oai22/A2 _017191_
connect spare_cfg_01_oai22/B1 _043870_
connect spare_cfg_01_oai22/B2 _043870_
connect spare_cfg_01_oai22/Y _057420_

# spare_cfg_00: channel 12

# _079811_ INVx1: _020103_ = !_014562_
use spare_cfg_00_inv0 as _079811_
disconnect _079811_/Y
connect spare_cfg_00_inv0/A _014562_
connect spare_cfg_00_inv0/Y _020103_

# _077272_ INVx1: _017532_ = !_014516_
use spare_cfg_00_inv1 as _077272_
disconnect _077272_/Y
connect spare_cfg_00_inv1/A _014516_
connect spare_cfg_00_inv1/Y _017532_

# _077257_ INVx1: _017517_ = !_014500_, as NOR2 with both inputs on one net
use spare_cfg_00_nor2_1 as _077257_
disconnect _077257_/Y
connect spare_cfg_00_nor2_1/A _014500_
connect spare_cfg_00_nor2_1/B _014500_
connect spare_cfg_00_nor2_1/Y _017517_

# _122813_ OA211x2: _065678_ = (_020103_ | _014516_) & _065653_ & _018490_, as NOR2 of OAI21 and
# _000266_, the net whose inverse is _018490_
use spare_cfg_00_oai21 as _122813_
use spare_cfg_00_nor2_0 as _122813_
net eco_rehearsal_oa211_n
disconnect _122813_/Y
connect spare_cfg_00_oai21/A1 _020103_
connect spare_cfg_00_oai21/A2 _014516_
connect spare_cfg_00_oai21/B _065653_
connect spare_cfg_00_oai21/Y eco_rehearsal_oa211_n
connect spare_cfg_00_nor2_0/A eco_rehearsal_oa211_n
connect spare_cfg_00_nor2_0/B _000266_
connect spare_cfg_00_nor2_0/Y _065678_

# _122814_ OA331x1, the D input of u_cfg.lag_clear_queued[12]:
#   _065679_ = (_065678_ | _017517_) & (_065678_ | _017532_ | _020103_) & net1771
#            = (_065678_ | (_017517_ & !(_014516_ & _014562_))) & net1771
# as NAND2, AND2, OR2 and AO22 with its B inputs left on the tie net
use spare_cfg_00_nand2_0 as _122814_
use spare_cfg_00_and2 as _122814_
use spare_cfg_00_or2 as _122814_
use spare_cfg_00_ao22 as _122814_
net eco_rehearsal_oa331_b
net eco_rehearsal_oa331_ab
net eco_rehearsal_oa331_a
disconnect _122814_/Y
connect spare_cfg_00_nand2_0/A _014516_
connect spare_cfg_00_nand2_0/B _014562_
connect spare_cfg_00_nand2_0/Y eco_rehearsal_oa331_b
connect spare_cfg_00_and2/A _017517_
connect spare_cfg_00_and2/B eco_rehearsal_oa331_b
connect spare_cfg_00_and2/Y eco_rehearsal_oa331_ab
connect spare_cfg_00_or2/A _065678_
connect spare_cfg_00_or2/B eco_rehearsal_oa331_ab
connect spare_cfg_00_or2/Y eco_rehearsal_oa331_a
connect spare_cfg_00_ao22/A1 net1771
connect spare_cfg_00_ao22/A2 eco_rehearsal_oa331_a
connect spare_cfg_00_ao22/Y _065679_
