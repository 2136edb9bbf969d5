s/spare_2_/lost_2_/g
s/spare_3_/lost_3_/g
