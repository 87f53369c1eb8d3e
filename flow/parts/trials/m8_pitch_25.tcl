# Trial of the 1 GHz grade with M8 straps of each rail every 25 um

set mesh_m8_pitch 25.0
