layer,gds,class,changed_polygons,xor_um2
Metal1.drawing,8/0,changeable,12,0.162
Metal2.drawing,10/0,changeable,141,185.827
Metal2.filler,10/22,changeable,138,480.215
Via1.drawing,19/0,changeable,44,1.409
Via2.drawing,29/0,changeable,161,5.812
Metal3.drawing,30/0,changeable,91,286.895
Metal3.filler,30/22,changeable,218,591.822
Via3.drawing,49/0,changeable,34,1.227
Metal4.drawing,50/0,changeable,16,126.256
Metal4.filler,50/22,changeable,1786,9164.564
