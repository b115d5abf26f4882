# Hand-off views of each stepping
