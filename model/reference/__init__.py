# Raynel-XTS reference model
