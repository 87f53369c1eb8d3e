# Floorplan settings that push the two macro groups across each other

set central_column_share -0.2
